#!/bin/bash
# usage: [TB_JOBS=3] tb/unit/mgmt/run.sh [mutants]
# lints and runs the register port and update engine unit testbenches; with
# "mutants" it plants known bugs in copies of the rtl and fails unless every
# one of them is caught
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${BUILD:-build}/mgmt/unit
mkdir -p "$out"

for tool in verilator iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "missing $tool"; echo "mgmt: 0 passed, 1 failed"; exit 1; }
done

regs_rtl="rtl/le_pkg.sv rtl/common/le_sync.sv rtl/shell/le_spi_target.sv rtl/shell/le_regs_agent.sv rtl/shell/le_regs_request.sv
  rtl/shell/le_sram_counters.sv rtl/shell/le_regs.sv"
update_rtl="rtl/le_pkg.sv rtl/core/le_hash_pkg.sv rtl/core/le_ecc_pkg.sv rtl/core/le_core_pkg.sv rtl/core/le_update.sv"

passed=0
failed=0

# a step passes only if it exits 0 and prints its own closing line with no failure
step() {
  local name=$1 log=$out/$1.log
  shift
  if "$@" > "$log" 2>&1 && grep -Eq '^[a-z_]+: [1-9][0-9]* passed, 0 failed$' "$log"; then
    passed=$((passed + 1))
    echo "pass $name: $(grep -E ' passed, ' "$log" | tail -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
    grep -E 'FAIL|%Error|%Warning|Error|error' "$log" | head -n 5
  fi
}

lint() {
  local top=$1 parameter=$2
  shift 2
  verilator --lint-only -Wall $parameter --top-module $top "$@" > "$out/lint_$top.txt" 2>&1
  # le_pkg holds constants for the whole design, so its unused ones are not counted here
  if grep -E '^%(Warning|Error)' "$out/lint_$top.txt" | grep -v 'rtl/le_pkg.sv' | grep -v 'Exiting due to'; then
    echo "lint_$top: 0 passed, 1 failed"
    return 1
  fi
  echo "lint_$top: 1 passed, 0 failed"
}

build_verilator() {
  local folder=$1 top=$2 parameter=$3
  shift 3
  verilator --binary --timing -j ${TB_JOBS:-3} -Wno-fatal -Itb/unit/mgmt $parameter --top-module $top -Mdir "$folder" -o $top "$@" \
    > "$folder.build.log" 2>&1 || { tail -n 20 "$folder.build.log"; return 1; }
}

regs_verilator() {
  local rtl=$1 flow=$2 folder=$out/regs_v
  build_verilator "$folder" tb_regs "" $rtl tb/unit/mgmt/tb_regs.sv || return 1
  "$folder/tb_regs" +flow=$flow
}

regs_icarus() {
  local rtl=$1 flow=$2
  rm -f "$out/regs.vvp"
  iverilog -g2012 -I tb/unit/mgmt -o "$out/regs.vvp" -s tb_regs $rtl tb/unit/mgmt/tb_regs.sv 2>&1 \
    | grep -v 'sorry: constant selects' || true
  [ -f "$out/regs.vvp" ] || return 1
  vvp -n "$out/regs.vvp" +flow=$flow > "$out/regs_icarus.txt" 2>&1
  local status=$?
  cat "$out/regs_icarus.txt"
  # icarus prints the design's own $error checks but does not fail the run on them
  if grep -q '^ERROR' "$out/regs_icarus.txt"; then
    return 1
  fi
  return $status
}

update_verilator() {
  local rtl=$1 variant=$2 number=0 folder=$out/update_$2
  [ "$variant" = flow ] && number=1
  python3 tb/unit/mgmt/update_cases.py "$variant" "$out/cases_$variant.txt" || return 1
  build_verilator "$folder" tb_update "-GVARIANT=$number" $rtl tb/unit/mgmt/tb_update.sv || return 1
  "$folder/tb_update" +cases="$out/cases_$variant.txt"
}

update_icarus() {
  local rtl=$1 variant=$2 number=0
  [ "$variant" = flow ] && number=1
  python3 tb/unit/mgmt/update_cases.py "$variant" "$out/cases_$variant.txt" || return 1
  rm -f "$out/update.vvp"
  iverilog -g2012 -I tb/unit/mgmt -P tb_update.VARIANT=$number -o "$out/update.vvp" -s tb_update $rtl tb/unit/mgmt/tb_update.sv 2>&1 \
    | grep -v 'sorry: constant selects' || true
  [ -f "$out/update.vvp" ] || return 1
  vvp -n "$out/update.vvp" +cases="$out/cases_$variant.txt"
}

if [ "${1:-}" != mutants ]; then
  step lint_regs lint le_regs "" $regs_rtl
  step lint_update_l2 lint le_update -GVARIANT=0 $update_rtl
  step lint_update_flow lint le_update -GVARIANT=1 $update_rtl
  step regs_verilator_l2 regs_verilator "$regs_rtl" 0
  step regs_verilator_flow regs_verilator "$regs_rtl" 1
  step regs_icarus_l2 regs_icarus "$regs_rtl" 0
  step regs_icarus_flow regs_icarus "$regs_rtl" 1
  step update_verilator_l2 update_verilator "$update_rtl" l2
  step update_verilator_flow update_verilator "$update_rtl" flow
  step update_icarus_l2 update_icarus "$update_rtl" l2
  echo "mgmt: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# planted bugs: file|text|replacement|testbench, with \n for a line break
mutants=(
  "rtl/shell/le_spi_target.sv|if (start_ok && ack_seen == toggle) begin|if (ack_seen == toggle) begin|regs"
  "rtl/shell/le_regs.sv|      written <= '0;|      written <= written;|regs"
  "rtl/shell/le_regs.sv|    .hold        (copying[CORE]),|    .hold        (1'b0),|regs"
  "rtl/shell/le_regs.sv|(read_counter & filled) != '0|read_counter != '0|regs"
  "rtl/shell/le_sram_counters.sv|    if (snap_req)\n      snapshot <= count;|    snapshot <= count;|regs"
  "rtl/shell/le_sram_counters.sv|count[0] + 32'(read_seen[0]);|count[0] + 32'(read_seen[0] && !snap_req);|regs"
  "rtl/shell/le_regs_agent.sv|end else if (!issued && !running) begin|end else if (!issued) begin|regs"
  "rtl/core/le_update.sv|replaying <= pending;|replaying <= 1'b0;|update"
  "rtl/core/le_update.sv|for (int w = 0; w < WAYS; w++)\n      if (ways_set[w])|for (int w = WAYS - 1; w >= 0; w--)\n      if (ways_set[w])|update"
  "rtl/core/le_update.sv|~^key, key}|^key, key}|update"
)

plant() {
  python3 -c '
import sys
path, old, new = sys.argv[1:]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(3)
open(path, "w").write(text.replace(old, new))
' "$@"
}

caught=0
missed=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r file text replacement bench <<< "$entry"
  copy=$out/mutant
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! plant "$copy/$file" "$text" "$replacement"; then
    echo "MISSED: not planted in $file: $text"
    missed=$((missed + 1))
    continue
  fi
  if [ "$bench" = regs ]; then
    regs_verilator "$(echo $regs_rtl | sed "s|rtl/|$copy/rtl/|g")" 0 > "$out/mutant.log" 2>&1
  else
    update_verilator "$(echo $update_rtl | sed "s|rtl/|$copy/rtl/|g")" l2 > "$out/mutant.log" 2>&1
  fi
  # a fault is caught by a failed check of the testbench or by an assertion in the design
  if [ $? -ne 0 ] && grep -Eq 'FAIL|Assertion failed' "$out/mutant.log"; then
    caught=$((caught + 1))
    echo "caught in $file: $(grep -E -m 1 'FAIL|Assertion failed' "$out/mutant.log")"
  else
    missed=$((missed + 1))
    echo "MISSED in $file: $text"
  fi
done
echo "mgmt mutants: $caught passed, $missed failed"
[ $missed -eq 0 ]
