#!/usr/bin/env bash
# Proves that a mutant patch changes no output of TOP under any inputs, from a start of zeros.
# usage: tests/mutants/prove_equivalent.sh PATCH TOP FILE...
# Exit 0 proved, 1 a difference was found (its trace is under the work folder), 2 no answer.
set -euo pipefail

patch_file=$1
top=$2
shift 2
name=$(basename "$patch_file" .patch)
work=build/mutants/$name
seconds=${PROVE_SECONDS:-900}
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# Both copies of the sources, the mutant's with the patch applied
for file in "$@"; do
  mkdir -p "$work/gold/$(dirname "$file")" "$work/gate/$(dirname "$file")"
  cp "$file" "$work/gold/$file"
  cp "$file" "$work/gate/$file"
done
patch -s -p1 -d "$work/gate" < "$patch_file"
if diff -rq "$work/gold" "$work/gate" > /dev/null; then
  echo "prove_equivalent: $patch_file changes none of the files given"
  exit 2
fi

# One flat miter. Every flop starts at zero in both copies, and the reset is a free input.
{
  for copy in gold gate; do
    echo "read_slang --top $top ${*/#/$work/$copy/}"
    echo "hierarchy -check -top $top"
    echo "proc; flatten; opt_clean"
    echo "rename $top $copy"
    echo "design -stash $copy"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten -make_assert gold gate miter"
  echo "hierarchy -top miter"
  echo "async2sync"
  echo "dffunmap"
  echo "setundef -zero -init"
  echo "write_rtlil $work/miter.il"
} > "$work/miter.ys"
yosys -m slang -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null \
  || { tail -20 "$work/miter.log"; echo "prove_equivalent: the miter was not built"; exit 2; }

# Unbounded proof by property-directed reachability
cat > "$work/prove.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
$(realpath "$work")/miter.il
SBY
status=0
timeout "$seconds" sby -f "$work/prove.sby" > "$work/prove.log" 2>&1 || status=$?
grep -h "summary\|DONE" "$work/prove.log" | tail -n 4 || true
case $status in
  0) echo "proved: $name leaves every output of $top unchanged"; exit 0 ;;
  2) echo "not equivalent: $name changes an output of $top (trace in $work/prove)"; exit 1 ;;
  *) echo "no answer for $name (exit $status)"; exit 2 ;;
esac
