#!/bin/bash
# usage: model/murphi/run.sh [build folder]
set -u

models=$(cd "$(dirname "$0")" && pwd)
out=${1:-$models/../../build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-3}
mkdir -p "$out" || exit 1
failures=0

for tool in rumur cc timeout patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool"
    exit 1
  fi
done

# copy a model, changing constants given as NAME=value; a model that cannot
# be made is left out of the folder, so its checks fail too
configure() {
  local source=$1 target=$2
  shift 2
  rm -f "$target"
  if ! cp "$source" "$target.new"; then
    echo "FAIL cannot copy $source"
    failures=$((failures + 1))
    return
  fi
  for setting in "$@"; do
    local name=${setting%%=*} value=${setting#*=}
    if [ "$(grep -c "^  $name *: [0-9]*;" "$target.new")" != 1 ]; then
      echo "FAIL $(basename "$target") has no single constant $name"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $name *: \)[0-9]*;/\1$value;/" "$target.new"
  done
  mv "$target.new" "$target"
}

# check one model; expect is pass, pass without the named covers (separated
# by semicolons) that the configuration cannot reach, or the text of the
# error it must report
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local log=$out/$name.log

  if ! rumur --threads "$threads" "$@" "$model" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2> "$out/$name.cc.log"; then
    echo "FAIL $name: the verifier did not compile"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in .*/\1/p' "$log")
  local reported
  reported=$(grep -A 2 '^The following is the error trace for the error:' "$log" | sed -n '3s/^[[:space:]]*//p')
  if [ -z "$reported" ]; then
    reported=$(grep -m 1 -E 'not hit|liveness property .* violated' "$log" | sed 's/^[[:space:]]*//')
  fi

  if [ "$status" = 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failures=$((failures + 1))
  elif [ -z "$states" ]; then
    echo "FAIL $name: no state count in the output (exit status $status)"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q '^[[:space:]]*No error found\.' "$log"; then
      echo "PASS $name: $states states in $seconds s"
    else
      echo "FAIL $name: ${reported:-exit status $status} after $states states"
      failures=$((failures + 1))
    fi
  elif [ "${expect#uncovered=}" != "$expect" ]; then
    local unhit wanted count
    unhit=$(grep 'not hit$' "$log" | sed 's/^[[:space:]]*//' | sort)
    wanted=$(echo "${expect#uncovered=}" | tr ';' '\n' | sed 's/.*/cover "&" not hit/' | sort)
    count=$(echo "$wanted" | wc -l)
    if [ "$status" = 1 ] && [ "$unhit" = "$wanted" ] &&
       grep -q "^[[:space:]]*$count error(s) found\\." "$log" &&
       ! grep -q '^The following is the error trace' "$log"; then
      echo "PASS $name: $states states in $seconds s, out of reach: ${expect#uncovered=}"
    else
      echo "FAIL $name: ${reported:-exit status $status} after $states states"
      failures=$((failures + 1))
    fi
  elif [ "$status" = 1 ] && [ "$reported" = "$expect" ]; then
    echo "PASS $name: caught \"$reported\" after $states states in $seconds s"
  else
    echo "FAIL $name: expected \"$expect\", got \"${reported:-nothing}\" (exit status $status)"
    failures=$((failures + 1))
  fi
}

# seeded bug in a copy of a model, searched by one thread so that the
# first error found is the one with the shortest trace
mutant() {
  local name=$1 base=$2 expect=$3
  rm -f "$out/$name.m"
  if ! cp "$base" "$out/$name.m" ||
     ! patch --silent --forward --reject-file=- "$out/$name.m" < "$models/mutants/$name.patch"; then
    echo "FAIL $name: the patch does not apply"
    failures=$((failures + 1))
    return
  fi
  check "$name" "$out/$name.m" "$expect" --threads 1
}

# link
# one tag never leaves a frame outstanding behind a lost one in either direction, and a
# reply repair needs a fault, as the host ignores repeated frames
gaps="frame taken ahead of a gap;tag taken ahead of a gap released"
gaps="$gaps;second reply discarded after a retrain;frame after a lost one discarded"
repairs="repair sent;nak repeated for an open gap;repair suppressed by the hold"
repairs="$repairs;repair cancelled by a later acknowledgement;repair's copy sent"
# a run of two frames needs a window of three, a lost repair two faults and a repair lost
# with its copy three; no host that keeps the contract lets an acknowledgement without nak
# shorten a run
runs="repair run of two frames;copy given up for the run's next frame;copy of a lost repair sent"
runs="$runs;lost repair repaired again"
unshortened="run shortened by an acknowledgement"
configure "$models/link.m" "$out/link.m"
check link "$out/link.m" "uncovered=$gaps;$runs;$unshortened"
configure "$models/link.m" "$out/link_retrains.m" RETRAINS=2 FAULTS=0
check link_retrains "$out/link_retrains.m" "uncovered=$gaps;$repairs;$runs;$unshortened"
configure "$models/link.m" "$out/link_tags.m" TAGS=2 SEQ_MOD=2 WINDOW=1 CHANNEL_DEPTH=1 FAULTS=0
check link_tags "$out/link_tags.m" \
  "uncovered=tag reused before its frame is acknowledged;$gaps;$repairs;$runs;$unshortened"
# two tags and a window of two, the smallest size at which a frame follows a lost one
configure "$models/link.m" "$out/link_naks.m" TAGS=2 CHANNEL_DEPTH=1 RETRAINS=0
retrains="error reply reaches the host;exchange owes an error;framer drops a stale reply"
check link_naks "$out/link_naks.m" \
  "uncovered=$retrains;second reply discarded after a retrain;$runs;$unshortened"
# the same with a retrain, which finishes only with the host's requests limited to three
configure "$models/link.m" "$out/link_gaps.m" TAGS=2 CHANNEL_DEPTH=1 REQUEST_LIMIT=3
check link_gaps "$out/link_gaps.m" "uncovered=$runs;$unshortened"
# three tags and a window of three, the smallest size with a run of two missing frames and
# a frame held behind it, two faults on reply frames, no retrain and no acknowledgement lag
configure "$models/link.m" "$out/link_rework.m" TAGS=3 SEQ_MOD=6 WINDOW=3 CHANNEL_DEPTH=1 \
  RETRAINS=0 FAULTS=2 REQUEST_LIMIT=3 REQUEST_FAULTS=0 ACK_LAG=0
check link_rework "$out/link_rework.m" \
  "uncovered=$retrains;second reply discarded after a retrain;tag reused before its frame is acknowledged;$unshortened;lost repair repaired again"
# the same with three faults on reply data frames, the fewest that lose a repair and its copy
configure "$models/link.m" "$out/link_copies.m" TAGS=3 SEQ_MOD=6 WINDOW=3 CHANNEL_DEPTH=1 \
  RETRAINS=0 FAULTS=3 REQUEST_LIMIT=3 REQUEST_FAULTS=0 IDLE_FAULTS=0 ACK_LAG=0
check link_copies "$out/link_copies.m" \
  "uncovered=$retrains;second reply discarded after a retrain;tag reused before its frame is acknowledged;$unshortened"

mutant link_map_cleared_by_transmit_reset "$out/link.m" \
  'invariant "every outstanding request has a custodian" failed'
mutant link_set_before_clear "$out/link.m" "error owed for a tag with a current request"
mutant link_epoch_wraps "$out/link_retrains.m" "hit of an older epoch after a retrain"
mutant link_sequence_restarts_at_lock "$out/link.m" "tag set twice in the map"
mutant link_no_gap_nak "$out/link_naks.m" "the host timed out on a loss that the device had seen"
mutant link_duplicate_spends_nak "$out/link_naks.m" "the host timed out on a loss that the device had seen"
mutant link_modulus_below_twice_window "$out/link_naks.m" "frame number taken for a duplicate wrongly"
mutant link_no_ahead_nak "$out/link_naks.m" "the device timed out on a loss that the host had seen"
mutant link_repair_not_oldest "$out/link_naks.m" "the device timed out on a loss that the host had seen"
mutant link_tag_reused_ahead_of_gap "$out/link_naks.m" "tag set twice in the map"
mutant link_second_reply_taken "$out/link_gaps.m" "second reply for one request"
mutant link_ahead_kept_across_retrain "$out/link_gaps.m" "ack outside the window"
mutant link_run_left_behind "$out/link_naks.m" \
  'invariant "the run'"'"'s next frame lies in the window" failed'
mutant link_resume_ignores_hold "$out/link_copies.m" "the device timed out on a loss that the host had seen"
mutant link_hold_ignored "$out/link_copies.m" "frame repaired again after the host took its repair"
mutant link_repeat_taken_again "$out/link_rework.m" "second reply for one request"
mutant link_no_copy "$out/link_rework.m" "lost repair repaired again"
mutant link_copy_outside_hold "$out/link_rework.m" "lost repair repaired again"

# bank pipeline: one fetch per cycle with instant sram resets, then a second
# bank's items beside it with a reset held over many cycles
configure "$models/bank.m" "$out/bank.m"
check bank "$out/bank.m" \
  "uncovered=four items granted in one cycle;lookup answered with error at the route"
configure "$models/bank.m" "$out/bank_pair.m" OTHER_ITEMS=2 RESET_HELD=1 KEYS=1 RESULTS=2
check bank_pair "$out/bank_pair.m" pass

mutant bank_token_paired "$out/bank.m" "lookup compared against another version of its bucket"
mutant bank_pending_write_reset_with_core "$out/bank.m" \
  'invariant "result word matches the table when no write is pending" failed'
mutant bank_sram_reset_seen_late "$out/bank.m" "lookup reads another record than its fetch saw"
mutant bank_write_at_fetch "$out/bank.m" "lookup reads another record than its fetch saw"
mutant bank_aborted_write_acked "$out/bank.m" "lookup reads another record than its fetch saw"
mutant bank_no_cap "$out/bank_pair.m" "lookup granted under the cap finds no place"
mutant bank_no_route_answer "$out/bank_pair.m" \
  'invariant "every granted lookup is answered" failed'

# dual-clock queue's reset exchange, with a flag passing its synchronizer at
# the first, second or third edge after it changes
configure "$models/fifo.m" "$out/fifo.m"
check fifo "$out/fifo.m" pass
# resets low for good, where the longest exchange takes 27 rounds of both clocks
configure "$models/fifo.m" "$out/fifo_rounds.m" ROUNDS=28
check fifo_rounds "$out/fifo_rounds.m" pass
# a flag at the second or third edge only, as through two flops, also four words deep
configure "$models/fifo.m" "$out/fifo_two_stage.m" EARLY=0
check fifo_two_stage "$out/fifo_two_stage.m" pass
configure "$models/fifo.m" "$out/fifo_deep.m" EARLY=0 DEPTH=4
check fifo_deep "$out/fifo_deep.m" pass

mutant fifo_no_settle "$out/fifo.m" "read side took a write pointer from before its clear"
mutant fifo_request_at_once "$out/fifo.m" "word from before a reset read after the exchange"
mutant fifo_request_dropped_early "$out/fifo.m" "word from before a reset read after the exchange"
mutant fifo_clear_at_own_reset "$out/fifo.m" "read side took a write pointer from before its clear"
mutant fifo_request_held "$out/fifo_rounds.m" \
  'invariant "both sides open within the bound once resets stay low" failed'
mutant fifo_write_ignores_room "$out/fifo.m" "write over an unread word"
mutant fifo_valid_without_compare "$out/fifo.m" "read of an empty slot"

if [ "$failures" != 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
