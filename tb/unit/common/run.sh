#!/bin/sh
# async FIFO unit testbench, every storage kind, at the clock ratios of the design's FIFOs
# and with stopped clocks against resets
# storage 0 is LUT RAM, 1 block RAM, 2 block RAM read through its output register
# usage: [SIM=verilator|icarus] [SEEDS="1 2 3"] [STOP_SEEDS="1 2 3 4"] [FIFO=file.sv] [TB_JOBS=3] tb/unit/common/run.sh [--self-test]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sim=${SIM:-verilator}
cd "$root"
build=${BUILD:-build/common}/tb-$sim
mkdir -p "$build"

# compile <fifo source> <storage> <name>
compile() {
  sources="rtl/common/le_sync.sv rtl/common/le_block_ram.sv $1 tb/unit/common/tb_async_fifo.sv"
  block=$(($2 > 0))
  output=$(($2 == 2))
  case $sim in
    verilator)
      verilator --binary --timing -Wno-fatal -j ${TB_JOBS:-3} --top-module tb_async_fifo -GBLOCK_RAM=$block -GOUTPUT_REG=$output \
        --Mdir "$build/obj$3" -o tb $sources > "$build/build$3.log" 2>&1 \
        || { tail -40 "$build/build$3.log"; exit 1; } ;;
    icarus)
      iverilog -g2012 -s tb_async_fifo -P tb_async_fifo.BLOCK_RAM=$block -P tb_async_fifo.OUTPUT_REG=$output -o "$build/tb$3.vvp" $sources \
        > "$build/build$3.log" 2>&1 || { tail -40 "$build/build$3.log"; exit 1; } ;;
    *) echo "unknown simulator $sim" >&2; exit 2 ;;
  esac
}

# Verilator would stop at the FIFO's first $error, so it is let run on and, as in Icarus,
# any error in the log fails the run.
run() {
  name=$1
  shift
  case $sim in
    verilator) "$build/obj$name/tb" +verilator+error+limit+100000 "$@" ;;
    icarus)    vvp -n "$build/tb$name.vvp" "$@" ;;
  esac
}

passed() {
  grep -q "^PASS tb_async_fifo" "$1" && ! grep -qi "error" "$1"
}

# The self-test runs the behavioural stand-in, which must pass, and copies of it with one
# fault each, which must fail on the check named beside them.
if [ "$1" = --self-test ]; then
  ideal=tb/unit/common/async_fifo_ideal.sv
  failed=0
  while IFS='|' read -r name scenario arguments expect edit; do
    sed "$edit" $ideal > "$build/$name.sv"
    if [ -n "$edit" ] && cmp -s $ideal "$build/$name.sv"; then
      echo "self-test $name: the line to change was not found"
      failed=1
      continue
    fi
    compile "$build/$name.sv" 0 "$name"
    log="$build/self-$name.log"
    run "$name" +seed=1 +scenario=$scenario $arguments > "$log" 2>&1 || true
    if [ -z "$expect" ]; then
      if passed "$log"; then
        echo "self-test $name, $scenario: passed as it must"
      else
        echo "self-test $name, $scenario: FAIL"
        grep -i -m 5 "error" "$log" || tail -5 "$log"
        failed=1
      fi
    elif ! passed "$log" && grep -q "$expect" "$log"; then
      echo "self-test $name, $scenario: failed as it must: $(grep -m 1 "$expect" "$log" | sed 's/^ *//')"
    else
      echo "self-test $name, $scenario: \"$expect\" not reported"
      failed=1
    fi
  done <<EOF
ideal|random|||
ideal|both_resets|||
reached|read_reset|+rounds=0|errors: scenario reached|
unwritten|read_reset||errors: unwritten word|s/= mem\[first % DEPTH\];/= mem[first % DEPTH] + WIDTH'(1000);/
flags|stopped||errors: flags|s/(DEPTH - queued)/(DEPTH - queued - 1)/
capacity|stopped||errors: one clock stopped|s/queued >= DEPTH;/queued >= DEPTH - 1;/
repeated|stopped||errors: repeated word|s/rd_count <= first + 1;/rd_count <= first;/
lost|stopped||errors: lost word|s/rd_count <= first + 1;/rd_count <= first + 2;/
old|read_reset||errors: word from before a reset|s/rd_base   <= wr_count;/rd_base   <= rd_base;/
read_wait|read_reset||errors: read side valid while waiting|s/rd_base   <= wr_count;/rd_base   <= rd_base;/; s/rd_valid = !blocked/rd_valid = rd_ack == wr_resets + rd_resets/
write_wait|write_reset||errors: write side open while waiting|s/wr_full  = blocked/wr_full  = wr_ack != wr_resets + rd_resets/
liveness|write_reset||errors: liveness|s/if (!rd_rst)$/if (!rd_rst \&\& rd_en \&\& rd_valid)/
ending|write_reset||errors: end of run|s/if (!rd_rst)$/if (!rd_rst \&\& rd_en \&\& rd_valid)/
planted|stopped||planted error|s/^endmodule/  initial begin repeat (100) @(posedge wr_clk); \$error("planted error"); end\nendmodule/
EOF
  exit $failed
fi

for storage in 0 1 2; do
  compile ${FIFO:-rtl/common/le_async_fifo.sv} $storage $storage
done

# write and read periods in ps: 120 against 75 MHz both ways, and two 120 MHz clocks 120 ppm apart
failed=0
for storage in 0 1 2; do
  for ratio in 8333:13333 13333:8333 8333:8334; do
    for seed in ${SEEDS:-1 2 3}; do
      log="$build/run-$storage-${ratio%:*}-${ratio#*:}-s$seed.log"
      run $storage +seed=$seed +wr_ps=${ratio%:*} +rd_ps=${ratio#*:} > "$log" 2>&1 || true
      if passed "$log"; then
        echo "storage $storage, $ratio ps, seed $seed: $(grep "words written" "$log")"
      else
        echo "storage $storage, $ratio ps, seed $seed: FAIL"
        grep -i -m 5 "error\|FAIL" "$log" || tail -5 "$log"
        failed=1
      fi
    done
  done
done

# A copy of the FIFO whose read side ignores the write side's handshake must trip the FIFO's
# own pointer check.
unblocked=$build/le_async_fifo_unblocked.sv
sed -e 's/ || rd_answer || wr_request_at_rd || wr_answer_at_rd$/;/' -e '/^ *|| rd_settle != 0;$/d' \
  rtl/common/le_async_fifo.sv > "$unblocked"
if [ "$(diff rtl/common/le_async_fifo.sv "$unblocked" | grep -c '^[<>]')" != 3 ]; then
  echo "unblocked reader: the copy could not be made"
  failed=1
else
  compile "$unblocked" 0 unblocked
  log="$build/run-unblocked.log"
  run unblocked +seed=1 +scenario=random +cycles=20000 > "$log" 2>&1 || true
  if grep -q "cleared write pointer reached" "$log"; then
    echo "unblocked reader: failed as it must: $(grep -m 1 "cleared write pointer reached" "$log" | sed 's/^ *//')"
  else
    echo "unblocked reader: the pointer clear check did not fire"
    failed=1
  fi
fi

# stopped clocks against resets, each seed drawing its own clock ratio, phase and jitter
for storage in 0 1 2; do
  for scenario in stopped read_reset write_reset both_resets mid_exchange random; do
    for seed in ${STOP_SEEDS:-1 2 3 4}; do
      log="$build/run-$storage-$scenario-s$seed.log"
      run $storage +seed=$seed +scenario=$scenario +cycles=100000 > "$log" 2>&1 || true
      if passed "$log"; then
        echo "storage $storage, $scenario, seed $seed: $(grep "words written" "$log")"
      else
        echo "storage $storage, $scenario, seed $seed: FAIL, $(grep "write clock" "$log")"
        grep -i -m 3 "error" "$log" || tail -5 "$log"
        grep "^[0-9]* errors:" "$log" | sed 's/^/  /'
        failed=1
      fi
    done
  done
done
exit $failed
