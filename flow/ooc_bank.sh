#!/bin/bash
# usage: [FREQ=mhz] [REGIONS=1] flow/ooc_bank.sh <bank|lanes|route|merge|core> <variant 0|1> <seed>...
# REGIONS=1 keeps each bank and its dispatch queue beside 8 neighbouring EBR sites (flow/ooc_bank.py)
set -euo pipefail

unit=${1:?unit}
variant=${2:?variant}
shift 2
seeds=("${@:-1}")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case $unit in
  bank)  top=le_bank;  sources=(rtl/core/le_bank.sv rtl/core/le_bank_ebr.sv rtl/common/le_ebr_cells.sv) ;;
  lanes) top=le_lanes; sources=(rtl/core/le_unpack.sv rtl/core/le_hash_lane.sv rtl/core/le_lanes.sv) ;;
  route) top=le_route; sources=(rtl/core/le_route.sv) ;;
  merge) top=le_merge; sources=(rtl/core/le_merge.sv) ;;
  core)  top=le_core;  sources=(rtl/core/le_unpack.sv rtl/core/le_hash_lane.sv rtl/core/le_lanes.sv
                                rtl/core/le_bank.sv rtl/core/le_bank_ebr.sv rtl/common/le_ebr_cells.sv rtl/core/le_route.sv rtl/core/le_merge.sv
                                rtl/core/le_core_counters.sv rtl/core/le_update.sv rtl/core/le_dispatch*.sv
                                rtl/core/le_bank_queue*.sv rtl/core/le_picker*.sv rtl/core/le_core_inflight.sv rtl/core/le_core.sv) ;;
  *) echo "unknown unit $unit" >&2; exit 2 ;;
esac

out=build/bankpath/ooc/$unit-v$variant
mkdir -p "$out"

# route and merge have no variant parameter
parameters=""
if [ "$unit" != route ] && [ "$unit" != merge ]; then
  parameters="-G VARIANT=$variant"
fi

rm -f "$out/$top.json" "$out/stat.txt"
# the cell library comes first, so slang knows any primitive the dispatch unit instantiates
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang $parameters --top $top rtl/le_pkg.sv rtl/core/le_hash_pkg.sv rtl/core/le_ecc_pkg.sv rtl/core/le_core_pkg.sv ${sources[*]}
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/stat.txt stat
"

# seeds side by side, three at most
freq=${FREQ:-100}
regions=()
if [ "${REGIONS:-0}" = 1 ]; then
  regions=(--pre-place flow/ooc_bank.py)
fi
for seed in "${seeds[@]}"; do
  rm -f "$out/nextpnr-s$seed.log" "$out/report-s$seed.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq "$freq" --placer static "${regions[@]}" \
    --seed "$seed" --json "$out/$top.json" --report "$out/report-s$seed.json" \
    -l "$out/nextpnr-s$seed.log" -q > /dev/null 2>&1 &
done
failed=0
for job in $(jobs -p); do
  wait "$job" || failed=1
done

# every seed must report its clock and meet the target
for seed in "${seeds[@]}"; do
  line=$(grep "Max frequency for clock" "$out/nextpnr-s$seed.log" | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "$unit v$variant seed $seed: no frequency line" >&2
    failed=1
    continue
  fi
  echo "$unit v$variant seed $seed: ${line#*Info: }"
  if ! echo "$line" | grep -q "PASS at $freq.00 MHz"; then
    failed=1
  fi
done
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD" "$out/stat.txt" | sed "s/^/$unit v$variant /"
exit $failed
