// Timing word FIFO

module timing_fifo (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        tim_valid,
  output logic        tim_ready,
  input  logic [15:0] tim_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_word
);

  logic             ready_q;
  logic             input_valid_q;
  logic [15:0]      input_word_q;
  logic [3:0][15:0] entry_q;
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       count_q;
  logic [2:0]       count_next;
  logic [3:0]       count_bound;

  assign tim_ready = ready_q & ~core_reset;
  assign head_valid = count_q != 3'd0;
  assign head_word = entry_q[read_pointer_q];

  assign count_next = count_q + {2'b00, input_valid_q} - {2'b00, pop};

  // Lower ready one edge early, because a word taken now reaches the entries two edges later.
  assign count_bound = {1'b0, count_next} + {3'b000, ready_q};

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      input_valid_q <= 1'b0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      ready_q <= count_bound <= 4'd3;
      input_valid_q <= tim_valid & ready_q;
      if (input_valid_q) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

  // Register the port and store words
  always_ff @(posedge clk) begin
    input_word_q <= tim_word;
    if (input_valid_q) begin
      entry_q[write_pointer_q] <= input_word_q;
    end
  end

endmodule
