// Transmit window

module window (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            stall_q,

  input  logic [2:0]      step,
  input  logic            running,
  input  logic [4:0]      pass,
  input  logic [3:0][7:0] next_address,
  input  logic [3:0]      next_range,
  input  logic [2:0]      next_shift,
  input  logic            next_use_a,
  input  logic [3:0][7:0] current_address,
  input  logic [3:0]      current_range,
  input  logic [2:0]      current_shift,
  input  logic            current_late,
  input  logic [3:0]      current_late_pass,
  input  logic            current_use_a,
  input  logic            current_use_b,

  output logic            read_enable,
  output logic            read_half,
  output logic [7:0]      read_address,
  input  logic [127:0]    read_data,

  output logic [127:0]    points
);

  logic         setup_slot;
  logic         late_a_slot;
  logic         late_b_slot;
  logic         early_b_slot;
  logic         slot;
  logic [1:0]   slot_word;
  logic         slot_use;
  logic         read_active;
  logic         slot_zero_q;

  logic         hold_load;
  logic         window_load;
  logic         window_shift;
  logic [2:0]   load_shift;
  logic [2:0]   position_q;
  logic         feed_load;

  logic [127:0] word_data;
  logic [255:0] pair_data;
  logic [127:0] hold_q;
  logic [127:0] feed_q;
  logic [127:0] window_q;
  logic [127:0] window_d;

  // Decode the read slots of the schedule
  assign setup_slot = (step == 3'd3) | (step == 3'd4) | (step == 3'd5);
  assign late_a_slot = running & current_late & (pass == {1'b0, current_late_pass});
  assign early_b_slot = running & (pass >= 5'd13) & (pass <= 5'd15);
  assign late_b_slot = running & current_late & (pass == {1'b1, current_late_pass});
  assign slot = setup_slot | late_a_slot | early_b_slot | late_b_slot;

  always_comb begin
    if (setup_slot) begin
      slot_word = 2'(step - 3'd3);
    end else if (early_b_slot) begin
      slot_word = 2'(pass - 5'd13);
    end else begin
      slot_word = 2'd3;
    end
  end

  assign read_half = early_b_slot | late_b_slot;

  always_comb begin
    if (setup_slot) begin
      slot_use = next_use_a & next_range[slot_word];
      read_address = next_address[slot_word];
    end else begin
      slot_use = (read_half ? current_use_b : current_use_a) & current_range[slot_word];
      read_address = current_address[slot_word];
    end
  end

  // Skip absent or outside words
  assign read_active = slot & slot_use;
  assign read_enable = read_active & ~stall_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_zero_q <= 1'b1;
    end else if (slot && !stall_q) begin
      slot_zero_q <= ~slot_use;
    end
  end

  // Read zeros for a skipped word
  assign word_data = read_data & {128{~slot_zero_q}};

  // Load, shift and feed the window
  assign hold_load = (step == 3'd4) | (running & (pass == 5'd14));
  assign window_load = (step == 3'd5) | (running & (pass == 5'd15));
  assign window_shift = running & (pass != 5'd15) & (pass != 5'd31);
  assign feed_load = window_load | (running & (position_q == 3'd7));
  assign load_shift = (step == 3'd5) ? next_shift : current_shift;

  gated_register #(
    .WIDTH (128)
  ) hold (
    .clk     (clk),
    .enable  (hold_load & ~stall_q),
    .scan_en (scan_en),
    .d       (word_data),
    .q       (hold_q)
  );

  gated_register #(
    .WIDTH (128)
  ) feed (
    .clk     (clk),
    .enable  (feed_load & ~stall_q),
    .scan_en (scan_en),
    .d       (word_data),
    .q       (feed_q)
  );

  // Align the first eight points
  assign pair_data = {word_data, hold_q};

  always_comb begin
    if (window_load) begin
      window_d = pair_data[16*load_shift +: 128];
    end else begin
      window_d = {feed_q[16*position_q +: 16], window_q[127:16]};
    end
  end

  gated_register #(
    .WIDTH (128)
  ) shift_register (
    .clk     (clk),
    .enable  ((window_load | window_shift) & ~stall_q),
    .scan_en (scan_en),
    .d       (window_d),
    .q       (window_q)
  );

  // Point at the next feed point
  always_ff @(posedge clk) begin
    if (!stall_q) begin
      if (window_load) begin
        position_q <= load_shift;
      end else if (running) begin
        position_q <= position_q + 3'd1;
      end
    end
  end

  assign points = window_q;

endmodule
