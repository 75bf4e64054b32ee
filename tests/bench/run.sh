#!/usr/bin/env bash
# Builds one of the extra testbenches on a level's RTL and runs it once for each plusargs entry
# usage: tests/bench/run.sh LEVEL BENCH_TOP BENCH_FILE PLUSARGS...
set -euo pipefail

level=$1
top=$2
bench=$3
shift 3
[ $# -gt 0 ] || { echo "run.sh: no plusargs given"; exit 2; }

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/$level.json)
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$level.json)
work=build/bench/$top
rm -rf $work
mkdir -p $work

# The macro and clock gate models are those of the sign-off configuration
verilator --binary --timing -O3 -j 4 --top-module $top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $work -o $top tb/models/*.sv $files $bench > $work/build.log 2>&1 \
  || { tail -20 $work/build.log; echo "run.sh: $top does not build"; exit 1; }

# A run passes when it exits cleanly and its last line of its own is BENCH PASS
failed=0
for args in "$@"; do
  log=$work/$(echo "$args" | tr -d '+' | tr ' =' ',-').log
  status=0
  # shellcheck disable=SC2086
  timeout 300 $work/$top $args +period_ns=$period > $log 2>&1 || status=$?
  last=$(grep -v '^- ' $log | tail -n 1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    echo "pass  $args"
  else
    grep -v '^- ' $log | tail -n 4
    echo "FAIL  $args (exit $status, log $log)"
    failed=1
  fi
done
exit $failed
