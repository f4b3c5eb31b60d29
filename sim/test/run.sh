#!/usr/bin/env bash
# usage: sim/test/run.sh sram_port|clocks [verilator|icarus] [seed]
set -euo pipefail
cd "$(dirname "$0")/../.."

test=$1
simulator=${2:-verilator}
seed=${3:-1}
out=${BUILD:-build}/sim-$test-$simulator-s$seed
mkdir -p "$out"

common="rtl/le_pkg.sv rtl/common/le_sync.sv rtl/common/le_reset_sync.sv rtl/common/le_async_fifo.sv
  rtl/shell/le_clocks.sv sim/EHXPLLL.sv"
case $test in
  sram_port)
    sources="$common rtl/shell/le_sram_pins.sv rtl/shell/le_sram_port.sv
      sim/ODDRX1F.sv sim/BB.sv sim/OFS1P3JX.sv sim/FD1S3BX.sv sim/FD1S3JX.sv tb/le_tb_pkg.sv tb/le_tb_sram.sv sim/test/tb_sram_port.sv" ;;
  clocks)
    sources="$common sim/test/tb_clocks.sv" ;;
  *)
    echo "unknown test $test" >&2
    exit 2 ;;
esac

case $simulator in
  verilator)
    verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "tb_$test" --Mdir "$out/obj" -o tb $sources > "$out/build.log" 2>&1
    "$out/obj/tb" +verilator+seed+$seed > "$out/run.log" ;;
  icarus)
    iverilog -g2012 -s "tb_$test" -o "$out/tb.vvp" $sources > "$out/build.log" 2>&1
    vvp -n "$out/tb.vvp" +seed=$seed > "$out/run.log" ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2 ;;
esac

grep -v "^- " "$out/run.log"
grep -q "^PASS tb_$test" "$out/run.log"
