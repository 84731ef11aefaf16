// Istres-ALIC top level

module alic #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [15:0] fft_i,
  input  logic [15:0] fft_q,
  input  logic [11:0] fft_index,
  input  logic        fft_sos,

  output logic        eq_valid,
  input  logic        eq_ready,
  output logic [15:0] eq_i,
  output logic [15:0] eq_q,
  output logic [11:0] eq_index,
  output logic        eq_sos,

  input  logic        map_valid,
  output logic        map_ready,
  input  logic [7:0]  map_i,
  input  logic [7:0]  map_q,
  input  logic [10:0] map_index,
  input  logic        map_sos,

  input  logic        tim_valid,
  output logic        tim_ready,
  input  logic [15:0] tim_word,

  input  logic        ring_in_valid,
  input  logic [51:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [51:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         core_reset;
  logic         stall_q;

  logic         table_request;
  logic         table_write;
  logic [10:0]  table_address;
  logic [31:0]  table_write_data;
  logic         table_done;
  logic [31:0]  table_read_data;
  logic         enable_request;
  logic         enable_applied;
  logic         order_error;

  logic         unit_map_ready;
  logic         unit_tim_ready;
  logic         symbol_start;
  logic         pair_ready;
  logic         a_present;
  logic         b_present;
  logic         symbol_error;
  logic         read_enable;
  logic         read_half;
  logic [7:0]   read_address;
  logic [127:0] read_data;
  logic         timing_word_taken;
  logic [15:0]  timing_word;
  logic         upstream_symbol;
  logic         map_order_error;
  logic         released_error;
  logic         saturated;
  logic         saturated_clear;

  logic         group_window;
  logic         symbol_window;
  logic         group_window_next;
  logic         symbol_window_next;
  logic         group_accept;
  logic [8:0]   setup_group;
  logic [1:0]   setup_tag;
  logic         group_open;
  logic [1:0]   open_tag;
  logic         beat_valid;
  logic [15:0]  beat_i;
  logic [15:0]  beat_q;
  logic [11:0]  beat_index;
  logic         beat_sos;
  logic         beat_first;
  logic         symbol_seen;

  logic         desc_read;
  logic [31:0]  desc_data;
  logic         desc_ring_access;
  logic         desc_ring_write;
  logic [7:0]   desc_ring_address;
  logic [31:0]  desc_ring_write_data;
  logic [31:0]  desc_ring_data;

  logic [2:0]   step;
  logic         running;
  logic [4:0]   pass;
  logic [4:0]   next_zone;
  logic [3:0][7:0] next_address;
  logic [2:0]   next_shift;
  logic [3:0]   next_range;
  logic         next_use_a;
  logic [4:0]   current_zone;
  logic [3:0][7:0] current_address;
  logic         current_late;
  logic [3:0]   current_late_pass;
  logic [2:0]   current_shift;
  logic [3:0]   current_range;
  logic         current_use_a;
  logic         current_use_b;
  logic         combine_valid;
  logic         accumulate_valid;
  logic         accumulate_first;
  logic         result_valid;
  logic [1:0]   result_tag;

  logic [23:0]     tap;
  logic [127:0]    points;
  logic [7:0][26:0] lane_real;
  logic [7:0][26:0] lane_imag;

  logic         fifo_empty_next;
  logic         result_push;
  logic [1:0]   queue_count;
  logic         bank_valid;
  logic [1:0]   bank_tag;

  // Run the control ring, registers and resets
  control_unit #(
    .NODE (NODE)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_reset        (core_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .enable_request    (enable_request),
    .enable_applied    (enable_applied),
    .order_error       (order_error),
    .released_error    (released_error),
    .map_order_error   (map_order_error),
    .timing_word_taken (timing_word_taken),
    .timing_word       (timing_word),
    .downstream_symbol (symbol_start),
    .upstream_symbol   (upstream_symbol),
    .saturated         (saturated),
    .saturated_clear   (saturated_clear)
  );

  // Buffer and align the transmit symbols
  transmit_unit u_transmit (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .map_valid         (map_valid),
    .map_ready         (unit_map_ready),
    .map_i             (map_i),
    .map_q             (map_q),
    .map_index         (map_index),
    .map_sos           (map_sos),
    .tim_valid         (tim_valid),
    .tim_ready         (unit_tim_ready),
    .tim_word          (tim_word),
    .symbol_start      (symbol_start),
    .pair_ready        (pair_ready),
    .a_present         (a_present),
    .b_present         (b_present),
    .symbol_error      (symbol_error),
    .read_enable       (read_enable),
    .read_half         (read_half),
    .read_address      (read_address),
    .read_data         (read_data),
    .timing_word_taken (timing_word_taken),
    .timing_word       (timing_word),
    .upstream_symbol   (upstream_symbol),
    .map_order_error   (map_order_error),
    .released_error    (released_error)
  );

  // Refuse transfers while the core is in reset
  assign map_ready = unit_map_ready & ~core_reset;
  assign tim_ready = unit_tim_ready & ~core_reset;

  // Form the downstream groups
  group_former u_group (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .stall_q              (stall_q),
    .fft_valid            (fft_valid),
    .fft_ready            (fft_ready),
    .fft_i                (fft_i),
    .fft_q                (fft_q),
    .fft_index            (fft_index),
    .fft_sos              (fft_sos),
    .group_window         (group_window),
    .symbol_window        (symbol_window),
    .group_window_next    (group_window_next),
    .symbol_window_next   (symbol_window_next),
    .enable_request       (enable_request),
    .group_accept         (group_accept),
    .setup_group          (setup_group),
    .setup_tag            (setup_tag),
    .group_open           (group_open),
    .open_tag             (open_tag),
    .beat_valid           (beat_valid),
    .beat_i               (beat_i),
    .beat_q               (beat_q),
    .beat_index           (beat_index),
    .beat_sos             (beat_sos),
    .beat_first           (beat_first),
    .symbol_start         (symbol_start),
    .symbol_seen          (symbol_seen),
    .enable_applied       (enable_applied),
    .order_error          (order_error),
    .desc_read            (desc_read),
    .desc_data            (desc_data),
    .desc_ring_access     (desc_ring_access),
    .desc_ring_write      (desc_ring_write),
    .desc_ring_address    (desc_ring_address),
    .desc_ring_write_data (desc_ring_write_data),
    .desc_ring_data       (desc_ring_data)
  );

  // Sequence the frames
  frame_control u_frame (
    .clk               (clk),
    .core_reset        (core_reset),
    .stall_q           (stall_q),
    .group_accept      (group_accept),
    .setup_group       (setup_group),
    .setup_tag         (setup_tag),
    .desc_data         (desc_data),
    .enable_applied    (enable_applied),
    .a_present         (a_present),
    .b_present         (b_present),
    .symbol_error      (symbol_error),
    .group_window      (group_window),
    .symbol_window     (symbol_window),
    .group_window_next (group_window_next),
    .symbol_window_next (symbol_window_next),
    .step              (step),
    .desc_read         (desc_read),
    .running           (running),
    .pass              (pass),
    .next_zone         (next_zone),
    .next_address      (next_address),
    .next_shift        (next_shift),
    .next_range        (next_range),
    .next_use_a        (next_use_a),
    .current_zone      (current_zone),
    .current_address   (current_address),
    .current_late      (current_late),
    .current_late_pass (current_late_pass),
    .current_shift     (current_shift),
    .current_range     (current_range),
    .current_use_a     (current_use_a),
    .current_use_b     (current_use_b),
    .combine_valid     (combine_valid),
    .accumulate_valid  (accumulate_valid),
    .accumulate_first  (accumulate_first),
    .result_valid      (result_valid),
    .result_tag        (result_tag)
  );

  // Read the kernels and broadcast the taps
  kernel_unit u_kernel (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .stall_q              (stall_q),
    .step                 (step),
    .running              (running),
    .pass                 (pass),
    .next_zone            (next_zone),
    .next_use_a           (next_use_a),
    .current_zone         (current_zone),
    .current_use_a        (current_use_a),
    .current_use_b        (current_use_b),
    .tap                  (tap),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .desc_read            (desc_read),
    .desc_ring_access     (desc_ring_access),
    .desc_ring_write      (desc_ring_write),
    .desc_ring_address    (desc_ring_address),
    .desc_ring_write_data (desc_ring_write_data),
    .desc_ring_data       (desc_ring_data)
  );

  // Shift the transmit points
  window u_window (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .stall_q           (stall_q),
    .step              (step),
    .running           (running),
    .pass              (pass),
    .next_address      (next_address),
    .next_shift        (next_shift),
    .next_range        (next_range),
    .next_use_a        (next_use_a),
    .current_address   (current_address),
    .current_late      (current_late),
    .current_late_pass (current_late_pass),
    .current_shift     (current_shift),
    .current_range     (current_range),
    .current_use_a     (current_use_a),
    .current_use_b     (current_use_b),
    .read_enable       (read_enable),
    .read_half         (read_half),
    .read_address      (read_address),
    .read_data         (read_data),
    .points            (points)
  );

  // Multiply and accumulate in eight lanes
  for (genvar j = 0; j < 8; j++) begin : g_lane
    lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .stall_q          (stall_q),
      .tap              (tap),
      .product_valid    (running),
      .point            (points[16*j +: 16]),
      .combine_valid    (combine_valid),
      .accumulate_valid (accumulate_valid),
      .accumulate_first (accumulate_first),
      .sum_real         (lane_real[j]),
      .sum_imag         (lane_imag[j])
    );
  end

  // Subtract and queue the results
  output_stage u_output (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .stall_q         (stall_q),
    .beat_valid      (beat_valid),
    .beat_i          (beat_i),
    .beat_q          (beat_q),
    .beat_index      (beat_index),
    .beat_sos        (beat_sos),
    .beat_first      (beat_first),
    .lane_real       (lane_real),
    .lane_imag       (lane_imag),
    .bank_load       (result_valid),
    .bank_tag_in     (result_tag),
    .eq_valid        (eq_valid),
    .eq_ready        (eq_ready),
    .eq_i            (eq_i),
    .eq_q            (eq_q),
    .eq_index        (eq_index),
    .eq_sos          (eq_sos),
    .fifo_empty_next (fifo_empty_next),
    .result_push     (result_push),
    .queue_count     (queue_count),
    .bank_valid      (bank_valid),
    .bank_tag        (bank_tag),
    .saturated_clear (saturated_clear),
    .saturated       (saturated)
  );

  // Freeze the pipeline on any cause
  stall_control u_stall (
    .clk             (clk),
    .core_reset      (core_reset),
    .queue_count     (queue_count),
    .result_push     (result_push),
    .eq_ready        (eq_ready),
    .bank_valid      (bank_valid),
    .bank_tag        (bank_tag),
    .group_open      (group_open),
    .open_tag        (open_tag),
    .fifo_empty_next (fifo_empty_next),
    .beat_valid      (beat_valid),
    .fft_valid       (fft_valid),
    .step            (step),
    .symbol_seen     (symbol_seen),
    .pair_ready      (pair_ready),
    .stall_q         (stall_q)
  );

  // Drive the chains low until scan insertion
  assign scan_out = 8'd0;

endmodule
