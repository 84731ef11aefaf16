// Upstream symbol alignment

module alignment (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            tim_valid,
  output logic            tim_ready,
  input  logic [15:0]     tim_word,
  input  logic            symbol_start,
  input  logic [2:0]      buffer_held,
  input  logic [2:0]      buffer_complete,
  input  logic [2:0][1:0] buffer_number,
  input  logic [1:0]      upcoming_number,
  output logic            release_hold,
  output logic [2:0]      release_buffer,
  output logic [1:0]      skip_add,
  output logic            pair_ready,
  output logic            a_present,
  output logic            b_present,
  output logic            symbol_error,
  output logic [2:0]      a_select,
  output logic [2:0]      b_select,
  output logic            timing_word_taken,
  output logic [15:0]     timing_word,
  output logic            released_error
);

  logic        head_valid;
  logic [15:0] head_word;
  logic        take;

  logic [1:0]  base_q;
  logic        waiting_q;
  logic        word_valid_q;
  logic [1:0]  number_q;
  logic        a_present_q;
  logic        b_present_q;
  logic        error_q;
  logic        pair_ready_q;
  logic [2:0]  a_select_q;
  logic [2:0]  b_select_q;
  logic        taken_q;
  logic [15:0] timing_word_q;
  logic        released_error_q;

  logic [1:0]  head_number;
  logic [1:0]  head_first;
  logic [1:0]  distance;
  logic [1:0]  started_span;
  logic        head_error;
  logic        head_a;
  logic        head_b;

  logic        current_valid;
  logic [1:0]  current_number;
  logic [1:0]  following_number;
  logic        current_a;
  logic        current_b;
  logic        current_error;
  logic [2:0]  a_match;
  logic [2:0]  b_match;
  logic        a_ready;
  logic        b_ready;
  logic        pair_ready_next;

  timing_fifo u_timing_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .tim_valid  (tim_valid),
    .tim_ready  (tim_ready),
    .tim_word   (tim_word),
    .pop        (take),
    .head_valid (head_valid),
    .head_word  (head_word)
  );

  // Take a word at each downstream start
  assign take = (symbol_start | waiting_q) & head_valid;

  // Decode the head word
  assign head_number = head_word[12:11];
  assign head_first = head_number + {1'b0, ~head_word[15] & head_word[14]};
  assign distance = head_first - base_q;
  assign head_error = distance == 2'd3;
  assign head_a = head_word[15] & ~head_error;
  assign head_b = head_word[14] & ~head_error;

  // Release symbols from base up to the first one named
  for (genvar b = 0; b < 3; b++) begin : g_release
    logic [1:0] age;
    assign age = buffer_number[b] - base_q;
    assign release_buffer[b] = take & ~head_error & buffer_held[b] & (age < distance);
  end

  // Skip released symbols that the mapper has not started yet
  assign started_span = upcoming_number - base_q;
  assign skip_add = (take && !head_error && distance > started_span) ? distance - started_span : 2'd0;

  // Hold symbol starts while a word is taken, so that the release sees a settled numbering.
  assign release_hold = take;

  // Select the word in force for this cycle
  assign current_valid = take | (word_valid_q & ~symbol_start);
  assign current_number = take ? head_number : number_q;
  assign current_a = take ? head_a : a_present_q;
  assign current_b = take ? head_b : b_present_q;
  assign current_error = take ? head_error : error_q;
  assign following_number = current_number + 2'd1;

  // Find the buffers of A and B
  for (genvar b = 0; b < 3; b++) begin : g_match
    assign a_match[b] = buffer_held[b] & buffer_complete[b] & (buffer_number[b] == current_number);
    assign b_match[b] = buffer_held[b] & buffer_complete[b] & (buffer_number[b] == following_number);
  end

  assign a_ready = |a_match;
  assign b_ready = |b_match;
  assign pair_ready_next = current_valid & (current_error | ((~current_a | a_ready) & (~current_b | b_ready)));

  // Track base and the word in force
  always_ff @(posedge clk) begin
    if (core_reset) begin
      base_q <= 2'd0;
      waiting_q <= 1'b0;
      word_valid_q <= 1'b0;
      number_q <= 2'd0;
      a_present_q <= 1'b0;
      b_present_q <= 1'b0;
      error_q <= 1'b0;
      pair_ready_q <= 1'b0;
      a_select_q <= 3'b000;
      b_select_q <= 3'b000;
      taken_q <= 1'b0;
      released_error_q <= 1'b0;
    end else begin
      waiting_q <= (symbol_start | waiting_q) & ~head_valid;
      word_valid_q <= current_valid;
      if (take) begin
        number_q <= head_number;
        a_present_q <= head_a;
        b_present_q <= head_b;
        error_q <= head_error;
        if (!head_error) begin
          base_q <= head_first;
        end
      end
      pair_ready_q <= pair_ready_next;
      a_select_q <= a_match;
      b_select_q <= b_match;
      taken_q <= take;
      released_error_q <= take & head_error;
    end
  end

  // Hold the last word taken
  always_ff @(posedge clk) begin
    if (take) begin
      timing_word_q <= head_word;
    end
  end

  assign pair_ready = pair_ready_q;
  assign a_present = a_present_q;
  assign b_present = b_present_q;
  assign symbol_error = error_q;
  assign a_select = a_select_q;
  assign b_select = b_select_q;
  assign timing_word_taken = taken_q;
  assign timing_word = timing_word_q;
  assign released_error = released_error_q;

endmodule
