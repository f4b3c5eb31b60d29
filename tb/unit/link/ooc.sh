#!/bin/bash
# usage: tb/unit/link/ooc.sh <rx|tx> <seed>...
set -euo pipefail

unit=${1:?unit}
shift
seeds=("${@:-1}")

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

case $unit in
  rx) top=le_link_rx_fabric
      sources=(rtl/shell/le_lane_align.sv rtl/shell/le_link_rx_delay.sv rtl/shell/le_link_rx_align.sv rtl/shell/le_link_rx_framer.sv rtl/shell/le_link_rx_fabric.sv) ;;
  tx) top=le_link_tx_fabric
      sources=(rtl/shell/le_link_tx_framer.sv rtl/shell/le_link_tx_fabric.sv) ;;
  *) echo "unknown unit $unit" >&2; exit 2 ;;
esac

common=(rtl/le_pkg.sv rtl/shell/le_link_pkg.sv rtl/common/le_sync.sv rtl/common/le_reset_sync.sv
        rtl/common/le_async_fifo.sv rtl/shell/le_crc32.sv rtl/shell/le_link_snap.sv)

out=${BUILD:-build/link}/ooc/$unit
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang --top $top ${common[*]} ${sources[*]}
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/stat.txt stat
"

# every clock is held a third above its rate, 160 MHz for the 120 MHz word clocks
for seed in "${seeds[@]}"; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 160 \
    --pre-pack tb/unit/link/ooc_clocks.py \
    --seed "$seed" --json "$out/$top.json" --report "$out/report-s$seed.json" \
    -l "$out/nextpnr-s$seed.log" -q > /dev/null 2>&1 &
done
failed=0
for job in $(jobs -p); do
  wait "$job" || failed=1
done

clocks=("${unit}_clk 160.00" "core_clk 100.00" "mgmt_clk 66.67")
[ "$unit" = rx ] && clocks+=("tx_clk 160.00")
for seed in "${seeds[@]}"; do
  for entry in "${clocks[@]}"; do
    set -- $entry
    line=$(grep "Max frequency for clock *'$1'" "$out/nextpnr-s$seed.log" | tail -n 1 || true)
    if [ -z "$line" ]; then
      echo "$unit seed $seed: no frequency line for $1" >&2
      failed=1
      continue
    fi
    echo "$unit seed $seed: ${line#*Info: }"
    echo "$line" | grep -q "PASS at $2 MHz" || failed=1
  done
done
grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|DP16KD|PDPW16KD" "$out/stat.txt" | sed "s/^/$unit /"
exit $failed
