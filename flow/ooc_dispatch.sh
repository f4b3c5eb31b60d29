#!/usr/bin/env bash
# usage: [SPREAD=1] flow/ooc_dispatch.sh KEY_W SEED [SEED ...]
#        flow/ooc_dispatch.sh grant SEED [SEED ...]
# SPREAD=1 holds each entry store beside its bank and the grant block in its floorplan region
# (flow/ooc_dispatch_spread.py). grant places the grant block alone, its ports registered
# (flow/ooc_grant.sv), in that region.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
unit=$1
shift
spread=${SPREAD:-0}

sources=("$root"/rtl/le_pkg.sv "$root"/rtl/core/le_dispatch*.sv "$root"/rtl/core/le_bank_queue*.sv
  "$root"/rtl/core/le_picker*.sv)
if [[ $unit == grant ]]; then
  top=ooc_grant
  params=()
  sources+=("$root"/flow/ooc_grant.sv)
  out=$root/build/dispatch/ooc-grant
  spread=1
else
  top=le_dispatch
  params=(-G "KEY_W=$unit")
  out=$root/build/dispatch/ooc-k$unit
  [[ $spread == 1 ]] && out=$out-spread
fi
mkdir -p "$out"

# synthesis as in the full build
# the cell library is read first, so slang takes TRELLIS_DPR16X4 as a known black box
yosys -q -l "$out/synth.log" -p "read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang ${params[*]} ${sources[*]} --top $top; \
  synth_ecp5 -nowidelut -noflatten -top $top; \
  flatten; opt_clean; write_json $out/$top.json"

# place and route, two seeds at a time
# nextpnr exits non-zero on a missed clock, so the report check decides
seeds=("$@")
place=()
[[ $spread == 1 ]] && place=(--pre-place "$root/flow/ooc_dispatch_spread.py")
for ((i = 0; i < ${#seeds[@]}; i += 2)); do
  for seed in "${seeds[@]:i:2}"; do
    rm -f "$out/report-s$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
      --placer static --threads 1 "${place[@]}" --seed "$seed" --json "$out/$top.json" \
      --report "$out/report-s$seed.json" --detailed-timing-report --log "$out/pnr-s$seed.log" > /dev/null 2>&1 &
  done
  wait || true
done

# figures and the 100 MHz check
python3 "$root/flow/ooc_dispatch.py" --target 100 --netlist "$out/$top.json" --top "$top" \
  --dir "$out" "${seeds[@]}"
