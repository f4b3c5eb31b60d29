#!/bin/bash
# usage: tb/unit/common/run.sh
# runs the async FIFO testbench on both storage branches, in Icarus and in Verilator
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${BUILD:-build}/common/unit
mkdir -p "$out"

for tool in iverilog vvp verilator; do
  command -v $tool > /dev/null || { echo "missing $tool"; echo "async_fifo: 0 passed, 1 failed"; exit 1; }
done

sources="rtl/common/le_sync.sv rtl/common/le_async_fifo.sv tb/unit/common/tb_async_fifo.sv"
passed=0
failed=0

# a run passes only on its closing PASS line, with no error from the testbench or an assertion
judge() {
  local name=$1 log=$out/$1.log
  if grep -q '^PASS reads=' "$log" && ! grep -Eqi 'error|fail' "$log"; then
    passed=$((passed + 1))
    echo "pass $name: $(grep '^PASS' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
    grep -Ei 'error|fail' "$log" | head -n 5
  fi
}

for block in 0 1; do
  name=icarus_block$block
  rm -f "$out/$name.log"
  iverilog -g2012 -P tb_async_fifo.BLOCK_RAM=$block -s tb_async_fifo -o "$out/$name.vvp" $sources \
    > "$out/$name.build.log" 2>&1 && vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  judge $name

  name=verilator_block$block
  rm -f "$out/$name.log"
  verilator --binary --timing -j 2 -Wno-fatal -GBLOCK_RAM=$block --top-module tb_async_fifo \
    -Mdir "$out/$name" -o tb_async_fifo $sources > "$out/$name.build.log" 2>&1 \
    && "$out/$name/tb_async_fifo" > "$out/$name.log" 2>&1
  judge $name
done

echo "async_fifo: $passed passed, $failed failed"
[ $failed -eq 0 ]
