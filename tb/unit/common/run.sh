#!/bin/sh
# async FIFO unit testbench, every storage kind, at the clock ratios of the design's FIFOs
# storage 0 is LUT RAM, 1 block RAM, 2 block RAM read through its output register
# usage: [SIM=verilator|icarus] [SEEDS="1 2 3"] [TB_JOBS=3] tb/unit/common/run.sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sim=${SIM:-verilator}
cd "$root"
build=${BUILD:-build/common}/tb-$sim
mkdir -p "$build"

sources="rtl/common/le_sync.sv rtl/common/le_block_ram.sv rtl/common/le_async_fifo.sv tb/unit/common/tb_async_fifo.sv"

for storage in 0 1 2; do
  block=$((storage > 0))
  output=$((storage == 2))
  case $sim in
    verilator)
      verilator --binary --timing -Wno-fatal -j ${TB_JOBS:-3} --top-module tb_async_fifo -GBLOCK_RAM=$block -GOUTPUT_REG=$output \
        --Mdir "$build/obj$storage" -o tb $sources > "$build/build$storage.log" 2>&1 \
        || { tail -40 "$build/build$storage.log"; exit 1; } ;;
    icarus)
      iverilog -g2012 -s tb_async_fifo -P tb_async_fifo.BLOCK_RAM=$block -P tb_async_fifo.OUTPUT_REG=$output -o "$build/tb$storage.vvp" $sources \
        > "$build/build$storage.log" 2>&1 || { tail -40 "$build/build$storage.log"; exit 1; } ;;
    *) echo "unknown simulator $sim" >&2; exit 2 ;;
  esac
done

run() {
  case $sim in
    verilator) "$build/obj$1/tb" "+seed=$2" "+wr_ps=$3" "+rd_ps=$4" ;;
    icarus)    vvp -n "$build/tb$1.vvp" "+seed=$2" "+wr_ps=$3" "+rd_ps=$4" ;;
  esac
}

# write and read periods in ps: 120 against 75 MHz both ways, and two 120 MHz clocks 120 ppm apart
failed=0
for storage in 0 1 2; do
  for ratio in 8333:13333 13333:8333 8333:8334; do
    for seed in ${SEEDS:-1 2 3}; do
      log="$build/run-$storage-${ratio%:*}-${ratio#*:}-s$seed.log"
      run $storage $seed ${ratio%:*} ${ratio#*:} > "$log" 2>&1 || true
      if grep -q "^PASS tb_async_fifo" "$log" && ! grep -qi "error" "$log"; then
        echo "storage $storage, $ratio ps, seed $seed: $(grep "words written" "$log")"
      else
        echo "storage $storage, $ratio ps, seed $seed: FAIL"
        grep -i -m 5 "error\|FAIL" "$log" || tail -5 "$log"
        failed=1
      fi
    done
  done
done

# A side eight times slower than the other can take a cleared pointer in the same cycle as
# the hold flag, which the FIFO's own simulation check must report.
for case in "reader 5000 40000 write" "writer 40000 5000 read"; do
  set -- $case
  log="$build/run-slow-$1.log"
  run 0 1 $2 $3 > "$log" 2>&1 || true
  if grep -q "cleared $4 pointer reached" "$log"; then
    echo "slow $1: failed as it must: $(grep -m 1 "cleared $4 pointer reached" "$log" | sed 's/^ *//')"
  else
    echo "slow $1: the pointer clear check did not fire"
    failed=1
  fi
done
exit $failed
