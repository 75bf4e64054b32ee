#!/usr/bin/env bash
# Runs every claim proof of the surviving mutants, from the project's root
# usage: tests/mutants/prove_all.sh
set -uo pipefail

proved=0
failed=0
check() {
  if tests/mutants/prove_invariant.sh "$@"; then
    proved=$((proved + 1))
  else
    failed=$((failed + 1))
  fi
}

check cva_tile tests/mutants/base_idle_arriving.sv
check cva_tile tests/mutants/next_column_no_reset.sv
check cva_tile tests/mutants/last_pixel_kept.sv
check cva_top tests/mutants/read_layer_follows.sv 8 pass_end_taken tiles_busy start cmd_word

echo "$proved passed, $failed failed"
[ $failed -eq 0 ]
