#!/bin/bash
# usage: [TB_JOBS=3] tb/unit/core/run.sh <l2|flow> [stand-in|real]
# builds and runs the core unit testbench; the dispatch unit is the behavioural
# stand-in unless "real" is given
set -euo pipefail

variant=${1:?variant}
units=${2:-stand-in}
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

case $variant in
  l2)   number=0 ;;
  flow) number=1 ;;
  *) echo "unknown variant $variant" >&2; exit 2 ;;
esac

case $units in
  stand-in) others=(tb/unit/core/stand_in/le_dispatch.sv) ;;
  real)     others=(rtl/core/le_dispatch*.sv rtl/core/le_bank_queue*.sv rtl/core/le_picker*.sv) ;;
  *) echo "unknown units $units" >&2; exit 2 ;;
esac

out=build/bankpath/tb_core_${variant}_$units
case_folder=build/bankpath/case_$variant
mkdir -p "$out"

python3 tb/unit/core/make_table.py "$variant" "$case_folder"

verilator --binary --timing -j ${TB_JOBS:-3} -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL \
  -GVARIANT=$number --top-module tb_core -Mdir "$out/obj" -o tb_core \
  rtl/le_pkg.sv rtl/core/le_hash_pkg.sv rtl/core/le_ecc_pkg.sv rtl/core/le_core_pkg.sv \
  rtl/common/le_sync.sv rtl/common/le_async_fifo.sv \
  rtl/core/le_unpack.sv rtl/core/le_hash_lane.sv rtl/core/le_lanes.sv rtl/core/le_bank.sv rtl/core/le_bank_ebr.sv \
  rtl/core/le_route.sv rtl/core/le_merge.sv rtl/core/le_core_counters.sv rtl/core/le_core_inflight.sv rtl/core/le_core.sv \
  rtl/core/le_update.sv \
  "${others[@]}" tb/unit/core/tb_core.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/tb_core" +table="$case_folder" | tee "$out/run.log"

# the closing line decides, a missing one fails
grep -q "^core_$variant: [0-9]* passed, 0 failed$" "$out/run.log"
