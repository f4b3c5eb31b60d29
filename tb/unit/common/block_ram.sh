#!/bin/sh
# le_block_ram synthesized by yosys and simulated on the DP16KD model, against its own RTL
# usage: [SEEDS="1 2 3"] [TB_JOBS=3] tb/unit/common/block_ram.sh [--self-test]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-build/common}/block-ram
mkdir -p "$build"

# the self-test swaps two output pins of every slice, which must be found
source=rtl/common/le_block_ram.sv
if [ "$1" = --self-test ]; then
  sed 's/\.DOB1 (data_out\[1\]), \.DOB0 (data_out\[0\])/.DOB1 (data_out[0]), .DOB0 (data_out[1])/' \
    $source > "$build/swapped.sv"
  if cmp -s $source "$build/swapped.sv"; then
    echo "block_ram self-test: the pins to swap were not found"
    exit 1
  fi
  source=$build/swapped.sv
fi

yosys -q -l "$build/yosys.log" -p "
  read_slang -D SYNTHESIS rtl/common/le_ebr_cells.sv $source --top le_block_ram -G WIDTH=84 -G ADDRESS_W=9
  synth_ecp5 -nowidelut -top le_block_ram
  rename le_block_ram le_block_ram_netlist
  delete =A:blackbox
  write_verilog -noattr $build/netlist.v
"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${TB_JOBS:-3} --top-module tb_block_ram \
  --Mdir "$build/obj" -o tb tb/unit/common/tb_block_ram.sv rtl/common/le_block_ram.sv "$build/netlist.v" \
  sim/netlist/DP16KD.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failed=0
for seed in ${SEEDS:-1 2 3}; do
  result=$("$build/obj/tb" +seed=$seed | grep -E "^(PASS|FAIL) tb_block_ram" || true)
  [ -n "$result" ] || result="FAIL tb_block_ram: no result line"
  echo "seed $seed: $result"
  case $result in
    PASS*) ;;
    *) failed=1 ;;
  esac
done

if [ "$1" = --self-test ]; then
  if [ $failed = 1 ]; then
    echo "block_ram self-test: the swapped pins were found"
    exit 0
  fi
  echo "block_ram self-test: the swapped pins were not found"
  exit 1
fi
exit $failed
