#!/bin/bash
# usage: tb/unit/mgmt/ooc.sh <regs|update> <variant 0|1> <seed>...
# out-of-context synthesis and place and route at a third above each clock's
# frequency; fails unless every seed reports every clock at or above its target
set -euo pipefail

unit=${1:?unit}
variant=${2:?variant}
shift 2
seeds=("${@:-1}")

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

case $unit in
  regs)
    top=le_regs
    parameters=""
    sources="rtl/le_pkg.sv rtl/common/le_sync.sv rtl/shell/le_spi_target.sv rtl/shell/le_regs_agent.sv
             rtl/shell/le_regs_request.sv rtl/shell/le_sram_counters.sv rtl/shell/le_regs.sv"
    clocks="mgmt_clk:66.67 spi_sclk:66.67 core_clk:100 sram_clk:160"
    ;;
  update)
    top=le_update
    parameters="-G VARIANT=$variant"
    sources="rtl/le_pkg.sv rtl/core/le_hash_pkg.sv rtl/core/le_ecc_pkg.sv rtl/core/le_update.sv"
    clocks="clk:100"
    ;;
  *) echo "unknown unit $unit" >&2; exit 2 ;;
esac

sources=$(echo $sources)
out=${BUILD:-build}/mgmt/ooc/$unit-v$variant
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang $parameters --top $top $sources
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/stat.txt stat
"

rm -f "$out/clocks.py"
for clock in $clocks; do
  echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "$out/clocks.py"
done

# seeds side by side, three at most
pids=()
for seed in "${seeds[@]}"; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --pre-pack "$out/clocks.py" --seed "$seed" --json "$out/$top.json" \
    --report "$out/report-s$seed.json" -l "$out/nextpnr-s$seed.log" -q > /dev/null 2>&1 &
  pids+=($!)
  if [ ${#pids[@]} -eq 3 ]; then
    wait "${pids[0]}" || true
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# every seed must report every clock at its target
failed=0
for seed in "${seeds[@]}"; do
  for clock in $clocks; do
    name=${clock%%:*}
    target=${clock##*:}
    line=$(grep -E "Max frequency for clock +'[$]?glbnet[$]?$name'|Max frequency for clock +'$name'" \
      "$out/nextpnr-s$seed.log" | tail -n 1 || true)
    if [ -z "$line" ]; then
      echo "seed $seed: no figure for $name"
      failed=1
      continue
    fi
    echo "seed $seed: $line"
    achieved=$(echo "$line" | sed -E 's/.*: *([0-9.]+) MHz.*/\1/')
    if ! awk -v a="$achieved" -v t="$target" 'BEGIN { exit !(a >= t) }'; then
      failed=1
    fi
  done
done
grep -E 'LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4' "$out/stat.txt" | sort -u
exit $failed
