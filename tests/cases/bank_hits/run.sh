#!/bin/bash
# usage: tests/cases/bank_hits/run.sh [KEY_W] [--fault]
# proves the decoded bank hits of the lanes and the token register equal to the decode of their
# bank and valid, and the dispatch with them equivalent to the dispatch of commit bebe1ff^,
# which decoded the bank itself; --fault drops the token's one-cycle rule from the new dispatch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
key_w=${1:-60}
fault=${2:-}
here=tests/cases/bank_hits
out=$root/build/bank_hits/k$key_w$fault
mkdir -p "$out"

# sources without the simulation checks, whose hierarchical names yosys cannot read; the
# behavioural LUT and LUT RAM models are kept, so both sides are built from plain logic
strip() {
  python3 - "$1" <<'PY'
import sys
keep = []
stack = []
for line in open(sys.argv[1]).read().split("\n"):
    word = line.strip()
    if word.startswith("`ifndef SYNTHESIS") or word.startswith("`ifdef SYNTHESIS"):
        stack.append(False)
    elif word.startswith("`else") and stack:
        stack[-1] = not stack[-1]
    elif word.startswith("`endif") and stack:
        stack.pop()
    elif all(stack):
        keep.append(line)
print("\n".join(keep))
PY
}

units=(rtl/le_pkg.sv rtl/core/le_dispatch_lut.sv rtl/core/le_dispatch_select.sv rtl/core/le_picker.sv
  rtl/common/le_lutram.sv rtl/core/le_bank_queue_head.sv rtl/core/le_bank_queue.sv rtl/core/le_dispatch_grant.sv)
for unit in "${units[@]}"; do
  strip "$unit" > "$out/$(basename "$unit")"
done
strip rtl/core/le_dispatch.sv > "$out/le_dispatch.sv"
git show bebe1ff^:rtl/core/le_dispatch.sv > "$out/old.sv"
strip "$out/old.sv" | sed '0,/^module le_dispatch$/s//module le_dispatch_old/' > "$out/le_dispatch_old.sv"
if [[ $fault == --fault ]]; then
  sed -i 's/tok_ready <= !tok_ready \&\& |(tok_hit/tok_ready <= |(tok_hit/' "$out/le_dispatch.sv"
  grep -q 'tok_ready <= |(tok_hit' "$out/le_dispatch.sv"
fi
cp $here/equivalence.sv $here/invariants.sv "$out/"
awk '/^  \/\/ token request$/{on=1} on&&/^  always_ff/{grab=1} grab{print} grab&&/^  end$/{exit}' rtl/core/le_core.sv \
  > "$out/token_register.svh"
grep -q "tok_hit   <=" "$out/token_register.svh"

cd "$out"
files="le_pkg.sv le_dispatch_lut.sv le_dispatch_select.sv le_picker.sv le_lutram.sv le_bank_queue_head.sv"
files+=" le_bank_queue.sv le_dispatch_grant.sv le_dispatch.sv le_dispatch_old.sv equivalence.sv"

# invariants, by induction from a reset
for top in lane_hits token_hits; do
  yosys -q -l $top.log -p "read_slang $root/rtl/le_pkg.sv $root/rtl/core/le_hash_pkg.sv \
      $root/rtl/core/le_hash_lane.sv invariants.sv --top $top; hierarchy -top $top; proc; flatten; opt_clean; \
    sat -verify -tempinduct -prove bad 0 -set-at 1 rst 1 -set-def-inputs -seq 2 -maxsteps 20"
  echo "$top: proven"
done

# equivalence of the two dispatches, state matched by name
cat > equivalence.ys <<YS
read_slang $files --top gold -G KEY_W=$key_w
hierarchy -top gold
proc; flatten; memory -nomap; memory_map; opt_clean; async2sync
design -stash golden
read_slang $files --top gate -G KEY_W=$key_w
hierarchy -top gate
proc; flatten; memory -nomap; memory_map; opt_clean; async2sync
design -stash revised
design -copy-from golden -as gold gold
design -copy-from revised -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
yosys -q -l equivalence.log equivalence.ys
grep "Equivalence successfully proven" equivalence.log
