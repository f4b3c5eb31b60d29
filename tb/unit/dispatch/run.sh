#!/usr/bin/env bash
# usage: run.sh [KEY_W [SEEDS [CYCLES]]]  run the unit testbench once per seed of the list
#        run.sh mutants                   check that each planted bug fails the testbench
# JOBS sets the Verilator build jobs and the runs side by side (default 3), BUILD the output
# folder, SEEDS and CYCLES the runs that judge each mutant (default seed 1, 50000 cycles), and
# MUTANTS a list of rows to plant (default all)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/dispatch}
jobs=${JOBS:-3}

rtl=(rtl/le_pkg.sv rtl/common/le_lutram.sv rtl/core/le_bank_queue.sv
  rtl/core/le_bank_queue_head.sv rtl/core/le_dispatch_lut.sv rtl/core/le_dispatch_select.sv
  rtl/core/le_picker.sv rtl/core/le_dispatch_grant.sv rtl/core/le_dispatch.sv)

# The C++ is compiled at -O0, because the generated code is about 19 MB. At Verilator's default
# -Os a build of 12 MB took 200 s, and at -O0 a build takes about 20 s and runs four times slower.
build() {
  local src=$1 key_w=$2 dir=$3
  mkdir -p "$dir"
  if ! verilator --binary --timing -O2 --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -GKEY_W="$key_w" --top-module le_dispatch_tb -Mdir "$dir/obj" \
      "${rtl[@]/#/$src/}" "$root/tb/unit/dispatch/le_dispatch_tb.sv" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "build failed, log in $dir/build.log"
    return 1
  fi
}

# one build on each seed, at most JOBS side by side, each leaving seed-<n>.log and seed-<n>.status
run_seeds() {
  local dir=$1 cycles=$2 seed running=0
  shift 2
  for seed in "$@"; do
    ( status=0
      "$dir/obj/Vle_dispatch_tb" +seed="$seed" +cycles="$cycles" "${run_args[@]}" > "$dir/seed-$seed.log" 2>&1 \
        || status=$?
      echo $status > "$dir/seed-$seed.status" ) &
    running=$((running + 1))
    if ((running >= jobs)); then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

# a run fails on its exit status or on any assertion message
failed_on() {
  local dir=$1 seed=$2
  [[ $(cat "$dir/seed-$seed.status" 2>/dev/null || echo missing) != 0 ]] || grep -q '%Error' "$dir/seed-$seed.log"
}

first_error() {
  grep -m1 '^error\|%Error' "$1" || tail -1 "$1"
}

run_args=()

if [[ ${1:-} != mutants ]]; then
  key_w=${1:-60}
  seeds=${2:-1}
  cycles=${3:-100000}
  dir=$out/tb-k$key_w
  build "$root" "$key_w" "$dir"
  rm -f "$dir"/seed-*.log "$dir"/seed-*.status
  run_seeds "$dir" "$cycles" $seeds
  failed=0
  for seed in $seeds; do
    if failed_on "$dir" "$seed"; then
      echo "KEY_W $key_w seed $seed: FAIL, $(first_error "$dir/seed-$seed.log")"
      grep -m1 '^failed checks' "$dir/seed-$seed.log" || true
      failed=1
    else
      echo "KEY_W $key_w seed $seed: pass, $(grep -m1 '^accepted' "$dir/seed-$seed.log")"
    fi
  done
  exit $failed
fi

# planted bugs: file and sed script
mutants=(
  "rtl/core/le_picker.sv|s/gap = y - x;/gap = x - y;/"
  "rtl/core/le_picker.sv|s/(present_j\[0\] ? older\[i\]\[j\] : 1'b1)/(present_j[0] ? older[i][j] : 1'b0)/"
  "rtl/core/le_picker.sv|s/ONE_OF_THREE:  init\[n\] = d \&\& ones <= 3'd1;/ONE_OF_THREE:  init[n] = d \&\& ones <= 3'd2;/"
  "rtl/core/le_bank_queue_head.sv|s/assign pair_after\[k\]       = ahead_flag\[k+1\] \&\& kept\[k+2\];/assign pair_after[k] = ahead_flag[k+1] \&\& kept[k+1];/"
  "rtl/core/le_dispatch.sv|s/assign follows\[l\] = tail_lookup\[b\] \&\& /assign follows[l] = /"
  "rtl/core/le_bank_queue_head.sv|s/.enable (enable), .low (state_stay)/.enable (1'b1), .low (state_stay)/"
  "rtl/core/le_dispatch.sv|s/? !load\[b\]\[17-k\] : pop_seen\[b\] ? !load\[b\]\[16-k\] : !load\[b\]\[15-k\]/? !load[b][18-k] : pop_seen[b] ? !load[b][17-k] : !load[b][16-k]/"
  "rtl/core/le_dispatch.sv|s/enq_ready <= !token_waiting \&\& /enq_ready <= /"
  "rtl/core/le_dispatch.sv|s/.stage       (stage),/.stage       (arrival),/"
  "rtl/core/le_dispatch.sv|s/moved(load\[b\], arriving, popped)/moved(load[b], arriving, 2'(pop_seen[b]))/"
  "rtl/core/le_dispatch_grant.sv|s/.stage_any   (stage_any),/.stage_any   (|stage[b]),/"
  "rtl/core/le_bank_queue.sv|s/if (stage\[l\])/if (stage[0])/"
  "rtl/core/le_picker.sv|s/default:       init\[n\] = a \&\& (!b || (c \&\& d));/default:       init[n] = a;/"
  "rtl/core/le_dispatch.sv|s/quarter_stage <= stage;/quarter_stage <= arrival;/"
  "rtl/core/le_bank_queue_head.sv|s/pop_command <= popping;/pop_command <= chosen;/"
  "rtl/core/le_bank_queue.sv|s/read_addr <= span_addr(pop_pair ? after_two : after_one);/read_addr <= span_addr(after_one);/"
  "rtl/core/le_dispatch.sv|s/quarter_key\[q\]  <= stage_key;/quarter_key[q]  <= enq_key;/"
  "rtl/core/le_bank_queue_head.sv|s/assign read_ptr_popped = read_ptr + 4'd1 + {3'b000, pair};/assign read_ptr_popped = read_ptr + 4'd1;/"
  "rtl/core/le_picker.sv|s/.b (single), .c (half\[0\]\[1\])/.b (!single), .c (half[0][1])/"
  "rtl/core/le_bank_queue_head.sv|s/assign written    = |write;/assign written    = |stage;/"
  "rtl/core/le_bank_queue.sv|s/held_odd  <= read_ptr\[0\];/held_odd  <= !read_ptr[0];/"
  "rtl/core/le_dispatch.sv|s/tok_ready <= !tok_ready \&\& |(tok_hit \& (enq_ready ? lane_one : still_one));/tok_ready <= !tok_ready \&\& |tok_hit;/"
  "rtl/core/le_bank_queue.sv|s/      fetch      <= 1'b0;/      fetch      <= pop_command;/"
  "rtl/core/le_dispatch.sv|s/localparam int STAMP_W = 12;/localparam int STAMP_W = 8;/"
)

# copy of the design with one script applied, or none for the baseline
plant() {
  local dir=$1 file=${2:-} script=${3:-}
  rm -rf "$dir/src"
  for f in "${rtl[@]}"; do
    mkdir -p "$(dirname "$dir/src/$f")"
    cp "$root/$f" "$dir/src/$f"
  done
  [[ -z $file ]] || sed -i -e "$script" "$dir/src/$file"
}

# The design's own assertions are kept from stopping a run, so that the testbench's summary
# lists every check that failed.
run_args=(+verilator+error+limit+1000000)
judge_seeds=${SEEDS:-1}
judge_cycles=${CYCLES:-50000}

# the seeds of the list on which a build fails
caught_on() {
  local dir=$1 seed
  rm -f "$dir"/seed-*.log "$dir"/seed-*.status
  run_seeds "$dir" "$judge_cycles" $judge_seeds
  for seed in $judge_seeds; do
    if failed_on "$dir" "$seed"; then
      echo -n "$seed "
    fi
  done
}

# the unchanged design must pass every seed, or no mutant can be judged
plant "$out/mutant-base"
build "$out/mutant-base/src" 60 "$out/mutant-base"
base_failed=$(caught_on "$out/mutant-base")
if [[ -n $base_failed ]]; then
  for seed in $base_failed; do
    echo "baseline seed $seed: $(first_error "$out/mutant-base/seed-$seed.log")"
  done
  echo "baseline fails, so no mutant can be judged"
  exit 1
fi
echo "baseline passes seeds $judge_seeds at $judge_cycles cycles"

missed=0
planted=0
for n in ${MUTANTS:-${!mutants[@]}}; do
  planted=$((planted + 1))
  IFS='|' read -r file script <<< "${mutants[$n]}"
  dir=$out/mutant-$n
  plant "$dir" "$file" "$script"
  if cmp -s "$root/$file" "$dir/src/$file"; then
    echo "mutant $n: pattern not found in $file"
    missed=$((missed + 1))
    continue
  fi
  if ! build "$dir/src" 60 "$dir" > /dev/null; then
    echo "mutant $n: does not build ($file: $script)"
    missed=$((missed + 1))
  else
    caught=$(caught_on "$dir")
    if [[ -z $caught ]]; then
      echo "mutant $n: not caught ($file: $script)"
      missed=$((missed + 1))
    else
      first=${caught%% *}
      echo "mutant $n: caught on seeds ${caught% }, $(first_error "$dir/seed-$first.log")"
      for seed in $caught; do
        echo "  seed $seed: $(grep -m1 '^failed checks' "$dir/seed-$seed.log" || echo 'failed checks: none listed')"
      done
    fi
  fi
done

echo "mutants: $((planted - missed)) passed, $missed failed"
[[ $missed -eq 0 ]]
