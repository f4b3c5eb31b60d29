#!/usr/bin/env bash
# usage: flow/ooc_dispatch.sh KEY_W SEED [SEED ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
key_w=$1
shift
out=$root/build/dispatch/ooc-k$key_w
mkdir -p "$out"

# synthesis as in the full build
# the cell library is read first, so slang takes TRELLIS_DPR16X4 as a known black box
yosys -q -l "$out/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang -G KEY_W=$key_w $root/rtl/le_pkg.sv $root/rtl/core/le_dispatch_lutram.sv \
  $root/rtl/core/le_dispatch_lut.sv $root/rtl/core/le_dispatch_select.sv \
  $root/rtl/core/le_bank_queue.sv $root/rtl/core/le_picker.sv $root/rtl/core/le_dispatch.sv \
  --top le_dispatch; \
  synth_ecp5 -nowidelut -noflatten -top le_dispatch; \
  flatten; opt_clean; write_json $out/le_dispatch.json"

# place and route, three seeds at a time
# nextpnr exits non-zero on a missed clock, so the report check decides
seeds=("$@")
for ((i = 0; i < ${#seeds[@]}; i += 3)); do
  for seed in "${seeds[@]:i:3}"; do
    rm -f "$out/report-s$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
      --placer static --seed "$seed" --json "$out/le_dispatch.json" \
      --report "$out/report-s$seed.json" --log "$out/pnr-s$seed.log" > /dev/null 2>&1 &
  done
  wait || true
done

# figures and the 100 MHz check
python3 "$root/flow/ooc_dispatch.py" --target 100 --netlist "$out/le_dispatch.json" \
  --dir "$out" "${seeds[@]}"
