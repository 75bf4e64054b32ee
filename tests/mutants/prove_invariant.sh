#!/usr/bin/env bash
# Proves the assertions of a claim file, bound into a level's RTL, by k-induction
# usage: tests/mutants/prove_invariant.sh LEVEL CLAIM_FILE [DEPTH [CUT...]]
# A cut is a wire of the flat level whose driver gives way to a free value; the claim's
# assumptions then say what the cut logic guarantees.
# Exit 0 proved, 1 not proved (a counterexample, or an induction step that fails), 2 no answer.
set -euo pipefail

level=$1
claim=$2
depth=${3:-8}
shift $(( $# < 3 ? $# : 3 ))
name=$(basename "$claim" .sv)
work=build/mutants/$name
seconds=${PROVE_SECONDS:-1200}
rm -rf "$work"
mkdir -p "$work"

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$level.json)
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$level.json)
grep -q "^bind $top " "$claim" || { echo "prove_invariant: $claim binds nothing into $top"; exit 2; }

# The prover has one clock, so each flop behind a clock gate becomes a flop with the gate's enable
files=$(python3 tests/mutants/gates_as_enables.py "$work/rtl" $files) \
  || { echo "prove_invariant: the clock gates of $level were not converted"; exit 2; }

# The level with its outputs taken away, so that only the cone of the claim is left.
# The SRAM macros are black boxes.
{
  echo "read_slang --top $top tests/mutants/macro_stubs.sv tb/models/ICGx1_ASAP7_75t_R.sv $files $claim"
  echo "hierarchy -check -top $top"
  echo "proc"
  echo "flatten"
  for wire in "$@"; do
    echo "select -assert-count 1 w:$wire"
    echo "cutpoint w:$wire"
  done
  echo "delete t:fakeram_256x64 t:fakeram7_128x64"
  echo "delete -output o:*"
  echo "setundef -undriven -anyseq"
  echo "opt_clean -purge"
  echo "write_rtlil $(realpath "$work")/claim.il"
} > "$work/claim.ys"
yosys -m slang -q -l "$work/claim.log" -s "$work/claim.ys" > /dev/null \
  || { tail -20 "$work/claim.log"; echo "prove_invariant: $claim was not built"; exit 2; }
grep -q 'cell \$check' "$work/claim.il" \
  || { echo "prove_invariant: $claim leaves no assertion"; exit 2; }

cat > "$work/prove.sby" <<SBY
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil claim.il
prep -top $top

[files]
$(realpath "$work")/claim.il
SBY

status=0
timeout "$seconds" sby -f "$work/prove.sby" > "$work/prove.log" 2>&1 || status=$?
grep -h "summary\|DONE\|failed\|Assert" "$work/prove.log" | tail -n 6 || true
case $status in
  0) echo "proved: $name holds in every reachable state of $top"; exit 0 ;;
  2) echo "not proved: $name fails (trace in $work/prove)"; exit 1 ;;
  4) echo "not proved: the induction step of $name fails at depth $depth (trace in $work/prove)"; exit 1 ;;
  *) echo "no answer for $name (exit $status)"; exit 2 ;;
esac
