#!/bin/bash
# usage: tb/unit/route/run.sh [plusarg ...]
# builds the route testbench once and runs it with the plusargs given
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/route/tb_route_reopen
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL \
  --top-module tb_route_reopen -Mdir "$out/obj" -o tb_route_reopen \
  rtl/le_pkg.sv rtl/core/le_core_pkg.sv rtl/core/le_route.sv tb/unit/route/tb_route_reopen.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/tb_route_reopen" "$@"
