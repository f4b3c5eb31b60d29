#!/bin/bash
# usage: tb/unit/link/run_exchange.sh [+owed|+treset|+repair[=case]|+take|+error_time|+stress [+seed=N ...]|+interleave|+peak]
# the transmit framer alone: a retrain meeting the exchange's acknowledgement, or with +owed a
# retrain while owed error replies leave, or with +treset a transmit reset at chosen notes, or
# with +repair the repairs of the frames that reply naks name (cases gap, during, ahead, whole,
# idle, timeout and retrain), or with +take a retrain starting as an acknowledgement is taken, or
# with +error_time the error replies of 144 owed tags, or with +stress a host of random traffic,
# lost reply frames, retrains and transmit resets, or with +interleave the error replies of 144
# owed tags beside live replies at 120 M/s, or with +peak the same beside a reply queue that
# never empties
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${BUILD:-build}/link/tb_framer_exchange
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal --top-module tb_framer_exchange -Mdir "$out/obj" -o tb_framer_exchange \
  tb/unit/link/lint.vlt rtl/le_pkg.sv rtl/shell/le_link_pkg.sv rtl/common/le_block_ram.sv rtl/common/le_lutram.sv \
  rtl/shell/le_crc32.sv rtl/shell/le_link_tag_map.sv rtl/shell/le_link_tx_framer.sv tb/unit/link/tb_framer_exchange.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/tb_framer_exchange" "$@"
