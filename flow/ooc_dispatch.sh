#!/usr/bin/env bash
# usage: [SPREAD=1] flow/ooc_dispatch.sh KEY_W SEED [SEED ...]
# SPREAD=1 holds each queue beside its bank and the picker in the middle of the die
# (flow/ooc_dispatch_spread.py)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
key_w=$1
shift
spread=${SPREAD:-0}
out=$root/build/dispatch/ooc-k$key_w
[[ $spread == 1 ]] && out=$out-spread
mkdir -p "$out"

# synthesis as in the full build
# the cell library is read first, so slang takes TRELLIS_DPR16X4 as a known black box
sources=("$root"/rtl/le_pkg.sv "$root"/rtl/core/le_dispatch*.sv "$root"/rtl/core/le_bank_queue*.sv
  "$root"/rtl/core/le_picker*.sv)
yosys -q -l "$out/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang -G KEY_W=$key_w ${sources[*]} --top le_dispatch; \
  synth_ecp5 -nowidelut -noflatten -top le_dispatch; \
  flatten; opt_clean; write_json $out/le_dispatch.json"

# place and route, three seeds at a time
# nextpnr exits non-zero on a missed clock, so the report check decides
seeds=("$@")
place=()
[[ $spread == 1 ]] && place=(--pre-place "$root/flow/ooc_dispatch_spread.py")
for ((i = 0; i < ${#seeds[@]}; i += 3)); do
  for seed in "${seeds[@]:i:3}"; do
    rm -f "$out/report-s$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
      --placer static "${place[@]}" --seed "$seed" --json "$out/le_dispatch.json" \
      --report "$out/report-s$seed.json" --detailed-timing-report --log "$out/pnr-s$seed.log" > /dev/null 2>&1 &
  done
  wait || true
done

# figures and the 100 MHz check
python3 "$root/flow/ooc_dispatch.py" --target 100 --netlist "$out/le_dispatch.json" \
  --dir "$out" "${seeds[@]}"
