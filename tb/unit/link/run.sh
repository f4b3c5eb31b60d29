#!/bin/sh
# link unit testbench: bit-level host link end against le_link_rx and le_link_tx
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/link/tb}
mkdir -p "$build"
cd "$root"

verilator --binary --timing -Wno-fatal --top-module tb_link -j 8 \
  --Mdir "$build" -o tb_link \
  tb/unit/link/lint.vlt sim/link_prims.sv \
  rtl/le_pkg.sv rtl/shell/le_link_pkg.sv \
  rtl/common/le_sync.sv rtl/common/le_reset_sync.sv rtl/common/le_async_fifo.sv \
  rtl/shell/le_crc32.sv rtl/shell/le_link_edge_clock.sv rtl/shell/le_lane_align.sv rtl/shell/le_link_rx_align.sv \
  rtl/shell/le_link_rx_framer.sv rtl/shell/le_link_snap.sv rtl/shell/le_link_rx_fabric.sv \
  rtl/shell/le_link_rx_phy.sv rtl/shell/le_link_rx.sv \
  rtl/shell/le_link_tx_framer.sv rtl/shell/le_link_tx_fabric.sv rtl/shell/le_link_tx_phy.sv \
  rtl/shell/le_link_tx.sv \
  tb/unit/link/tb_link.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

for seed in ${SEEDS:-1 2 3}; do
  "$build/tb_link" +seed=$seed "$@"
done
