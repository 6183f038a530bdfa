#!/usr/bin/env bash
# Break one core unit at a time and check that its bench fails
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/core"
failed=0

# Name, file, bench, Perl substitution
mutants=(
  "ready_without_handshake|rd_fifo.sv|tb_rd_fifo|s/end else if \(write_held_synced\) begin\n      read_ready <= 1'b1;/end else begin\n      read_ready <= 1'b1;/"
  "read_side_async_read_reset|rd_fifo.sv|tb_rd_fifo|s/always_ff \@\(posedge core_clk or negedge core_rst_n\) begin\n    if \(!core_rst_n\) begin\n      read_pointer/always_ff \@(posedge core_clk or negedge core_rst_n or negedge wr_rst_n) begin\n    if (!core_rst_n || !wr_rst_n) begin\n      read_pointer/"
  "write_side_async_core_reset|rd_fifo.sv|tb_rd_fifo|s/always_ff \@\(posedge wr_clk or negedge wr_rst_n\) begin\n    if \(!wr_rst_n\) begin\n      write_held/always_ff \@(posedge wr_clk or negedge wr_rst_n or negedge core_rst_n) begin\n    if (!wr_rst_n || !core_rst_n) begin\n      write_held/"
  "correction_all_lanes|buffer_ctl.sv|tb_core|s/assign correct_lanes = 4'b0001 << correct_lane;/assign correct_lanes = 4'b1111;/"
  "arbitration_per_buffer|buffer_ctl.sv|tb_core|s/assign feed_grant = feed_request && !\(correct_request && correct_word\[9:8\] == feed_word\[9:8\]\);/assign feed_grant = feed_request && !correct_request;/"
  "fill_not_erased|receive_writer.sv|tb_core|s/assign erased = fill_write \|\| fifo_kind == KIND_ERASED;/assign erased = fifo_kind == KIND_ERASED;/"
  "erased_read_modify_write|corrector.sv|tb_core|s/entry\[0\] <= \{erasure_map\[corr_block\], corr_block, corr_value\};/entry[0] <= {1'b0, corr_block, corr_value};/"
  "erased_without_value|corrector.sv|tb_core|s/correct_byte = write_valid \? write_byte : issue_value;/correct_byte = write_valid ? write_byte : 8'd0;/"
  "zero_value_written|corrector.sv|tb_core|s/assign accept = corr_valid && corr_value != 8'd0 && /assign accept = corr_valid \&\& /"
  "busy_not_held|corrector.sv|tb_core|s/correct_busy <= busy_now \| close_list;/correct_busy <= busy_now;/"
  "map_select_stuck|decode_ctl.sv|tb_core|s/map_select\[s\] <= \{map_select\[s\]\[1:0\], map_select\[s\]\[2\]\};/map_select[s] <= map_select[s];/"
  "fifo_output_stale|rd_fifo.sv|tb_rd_fifo|s/assign load_select = read_advance \? \{read_select\[6:0\], read_select\[7\]\} : read_select;/assign load_select = read_select;/"
  "trailer_copies_dropped|sector_status.sv|tb_core|s/good_copies <= fifo_data\[2:1\];/good_copies <= 2'd0;/"
  "bad_sector_from_bit_14|sector_status.sv|tb_core|s/assign sector_bad = stream_trailer\[9:5\] != 5'd0;/assign sector_bad = stream_trailer[14];/"
  "bus_bytes_swapped|ob_streamer.sv|tb_core|s/next_word = \{stream_read_data\[7:0\], stream_read_data\[15:8\]\};/next_word = {stream_read_data[15:8], stream_read_data[7:0]};/"
)

for entry in "${mutants[@]}"; do
  IFS='|' read -r name file bench edit <<< "$entry"
  dir="$build/mutant/$name"
  echo "== mutant $name: $file, bench $bench"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/*.sv "$dir/rtl/"
  perl -0pi -e "$edit" "$dir/rtl/$file"
  if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
    echo "FAIL mutant $name: the edit matched nothing"
    failed=1
    continue
  fi
  if RTL_DIR="$dir/rtl" TAG="mutant/$name" BENCHES="$bench" "$root/tests/unit/core/run_tests.sh" > "$dir/run.log" 2>&1; then
    echo "FAIL mutant $name: $bench passed a broken $file"
    failed=1
  else
    grep -m 3 "ERROR\|FAIL" "$dir/run.log" | sed 's/^/   /'
    echo "mutant $name: caught"
  fi
done

if [ $failed -ne 0 ]; then
  echo "core mutants: FAIL"
  exit 1
fi
echo "core mutants: all caught"
