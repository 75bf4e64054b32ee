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
check cva_tile tests/mutants/row_ready_held.sv 8 credit_available gather_blocked window_ready base_idle drained
check cva_top tests/mutants/west_onward_stuck.sv 8 pix_ready pass_open frame_rows
check cva_tile tests/mutants/pass_results_counted.sv 8 gather_blocked window_ready base_idle
check cva_top tests/mutants/pass_end_late.sv 8 res_valid res_data tile_ctl_busy start cmd_word \
  u_output.result_valid u_output.result_tag
check cva_tile tests/mutants/pass_pixels_taken.sv 8 gather_blocked window_ready base_idle
check cva_top tests/mutants/pass_opens_empty.sv 8 pix_ready tile_ctl_busy res_valid res_ready pass_end_taken \
  start cmd_word broadcast_busy

echo "$proved passed, $failed failed"
[ $failed -eq 0 ]
