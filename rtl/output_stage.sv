// Output stage

module output_stage (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             stall_q,

  input  logic             beat_valid,
  input  logic [15:0]      beat_i,
  input  logic [15:0]      beat_q,
  input  logic [11:0]      beat_index,
  input  logic             beat_sos,
  input  logic             beat_first,

  input  logic [7:0][26:0] lane_real,
  input  logic [7:0][26:0] lane_imag,
  input  logic             bank_load,
  input  logic [1:0]       bank_tag_in,

  output logic             eq_valid,
  input  logic             eq_ready,
  output logic [15:0]      eq_i,
  output logic [15:0]      eq_q,
  output logic [11:0]      eq_index,
  output logic             eq_sos,

  output logic             fifo_empty_next,
  output logic             result_push,
  output logic [1:0]       queue_count,
  output logic             bank_valid,
  output logic [1:0]       bank_tag,

  input  logic             saturated_clear,
  output logic             saturated
);

  localparam int STORED = 19;
  localparam int SLOT = 32;

  logic [45:0]              beat;
  logic [STORED-1:0][45:0]  entry_q;
  logic [STORED-1:0]       write_select_q;
  logic [STORED-1:0]       read_select_q;
  logic [45:0]              stored_head;
  logic [4:0]               stored_q;
  logic                     stored_empty;
  logic                     head_valid_q;
  logic [45:0]              head_q;
  logic                     can_pop;
  logic                     head_free;
  logic                     refill_from_store;
  logic                     refill_from_beat;
  logic                     head_from_beat;
  logic                     head_from_store;
  logic                     store_write;
  logic                     head_first;
  logic                     head_sos;
  logic [11:0]              head_index;
  logic [15:0]              head_beat_q;
  logic [15:0]              head_beat_i;

  logic [7:0][33:0]         bank_q;
  logic                     bank_valid_q;
  logic                     bank_used_q;
  logic [1:0]               bank_tag_q;
  logic [7:0][33:0]         bank_d;
  logic [45:0]              head_d;
  logic [2:0]               leak_slot;
  logic [33:0]              leak_q;
  logic [16:0]              leak_real;
  logic [16:0]              leak_imag;
  logic                     pop;
  logic [15:0]              result_i;
  logic [15:0]              result_q;
  logic                     overflow_i;
  logic                     overflow_q;
  logic                     saturation_event;
  logic                     saturated_q;

  logic [1:0]               queue_count_q;
  logic                     queue_pop;
  logic [1:0]               queue_position;
  logic [1:0]               queue_count_d;
  logic [2:0][44:0]         queue_q;
  logic [44:0]              queue_new;
  logic                     eq_valid_q;

  assign beat = {beat_first, beat_sos, beat_index, beat_q, beat_i};

  // Refill the head only outside a stall, because its clock gate may take the stall through one AND gate alone.
  assign stored_empty = stored_q == 5'd0;
  assign head_free = ~head_valid_q | can_pop;
  assign refill_from_store = ~stored_empty & head_free;
  assign refill_from_beat = beat_valid & stored_empty & head_free;
  assign head_from_store = refill_from_store & ~stall_q;
  assign head_from_beat = refill_from_beat & ~stall_q;
  assign store_write = beat_valid & ~head_from_beat;

  for (genvar k = 0; k < STORED; k++) begin : g_entry
    gated_register #(
      .WIDTH (46)
    ) stored_beat (
      .clk     (clk),
      .enable  (store_write & write_select_q[k]),
      .scan_en (scan_en),
      .d       (beat),
      .q       (entry_q[k])
    );
  end

  // Rotate the one-hot pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select_q <= STORED'(1);
      read_select_q <= STORED'(1);
      stored_q <= 5'd0;
    end else begin
      if (store_write) begin
        write_select_q <= {write_select_q[STORED-2:0], write_select_q[STORED-1]};
      end
      if (head_from_store) begin
        read_select_q <= {read_select_q[STORED-2:0], read_select_q[STORED-1]};
      end
      stored_q <= stored_q + 5'(store_write) - 5'(head_from_store);
    end
  end

  always_comb begin
    stored_head = 46'd0;
    for (int k = 0; k < STORED; k++) begin
      stored_head = stored_head | (entry_q[k] & {46{read_select_q[k]}});
    end
  end

  // Keep the oldest beat in its own register
  gated_register #(
    .WIDTH (46)
  ) head (
    .clk     (clk),
    .enable  ((refill_from_store | refill_from_beat) & ~stall_q),
    .scan_en (scan_en),
    .d       (head_d),
    .q       (head_q)
  );

  assign head_d = refill_from_store ? stored_head : beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~pop) | head_from_store | head_from_beat;
    end
  end

  assign {head_first, head_sos, head_index, head_beat_q, head_beat_i} = head_q;
  assign fifo_empty_next = stored_empty & ~(head_valid_q & ~pop);

  // Keep the rounded sums of the last frame
  for (genvar j = 0; j < 8; j++) begin : g_bank
    assign bank_d[j] = {lane_real[j][26:10], lane_imag[j][26:10]};

    gated_register #(
      .WIDTH (34)
    ) sums (
      .clk     (clk),
      .enable  (bank_load & ~stall_q),
      .scan_en (scan_en),
      .d       (bank_d[j]),
      .q       (bank_q[j])
    );
  end

  // Select the sums of the head whenever the head or the bank changes, so that the subtraction starts from registers.
  assign leak_slot = (refill_from_store | refill_from_beat) ? head_d[SLOT +: 3] : head_q[SLOT +: 3];

  gated_register #(
    .WIDTH (34)
  ) head_sums (
    .clk     (clk),
    .enable  ((refill_from_store | refill_from_beat | bank_load) & ~stall_q),
    .scan_en (scan_en),
    .d       (bank_load ? bank_d[leak_slot] : bank_q[leak_slot]),
    .q       (leak_q)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_valid_q <= 1'b0;
      bank_used_q <= 1'b0;
    end else if (!stall_q) begin
      if (bank_load) begin
        bank_valid_q <= 1'b1;
        bank_used_q <= 1'b0;
      end else if (pop) begin
        bank_used_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_load && !stall_q) begin
      bank_tag_q <= bank_tag_in;
    end
  end

  assign bank_valid = bank_valid_q;
  assign bank_tag = bank_tag_q;

  // Take the head once its sums are banked
  assign can_pop = head_valid_q & bank_valid_q & ~(head_first & bank_used_q);
  assign pop = can_pop & ~stall_q;
  assign result_push = pop;

  // Subtract the rounded leak and saturate
  assign {leak_real, leak_imag} = leak_q;

  function automatic logic [16:0] leak_difference(input logic [15:0] value, input logic [16:0] leak);
    // Fold the rounding bit into the carry at bit 0, which leaves one two-input adder.
    leak_difference = 17'(({value[15], value, 1'b1} + {~leak[16], ~leak[16:1], ~leak[0]}) >> 1);
  endfunction

  function automatic logic [15:0] subtract_leak(input logic [15:0] value, input logic [16:0] leak);
    logic [16:0] difference;

    difference = leak_difference(value, leak);
    if (difference[16] != difference[15]) begin
      subtract_leak = difference[16] ? 16'h8000 : 16'h7fff;
    end else begin
      subtract_leak = difference[15:0];
    end
  endfunction

  function automatic logic leak_overflow(input logic [15:0] value, input logic [16:0] leak);
    logic [16:0] difference;

    difference = leak_difference(value, leak);
    leak_overflow = difference[16] != difference[15];
  endfunction

  assign result_i = subtract_leak(head_beat_i, leak_real);
  assign result_q = subtract_leak(head_beat_q, leak_imag);
  assign overflow_i = leak_overflow(head_beat_i, leak_real);
  assign overflow_q = leak_overflow(head_beat_q, leak_imag);

  // Flag a saturated beat as it leaves the head
  assign saturation_event = pop & (overflow_i | overflow_q);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= saturation_event | (saturated_q & ~saturated_clear);
    end
  end

  assign saturated = saturated_q;

  // Queue into the output register and skid
  assign queue_pop = eq_valid & eq_ready;
  assign queue_position = queue_count_q - 2'(queue_pop);
  assign queue_count_d = queue_count_q + 2'(pop) - 2'(queue_pop);
  assign queue_new = {head_sos, head_index, result_q, result_i};

  for (genvar k = 0; k < 3; k++) begin : g_queue
    logic        take_new;
    logic        take_next;
    logic [44:0] next_entry;

    assign take_new = pop & (queue_position == 2'(k));

    if (k < 2) begin : g_shift
      assign take_next = queue_pop & (2'(k + 1) < queue_count_q);
      assign next_entry = take_new ? queue_new : queue_q[k + 1];
    end else begin : g_last
      assign take_next = 1'b0;
      assign next_entry = queue_new;
    end

    gated_register #(
      .WIDTH (45)
    ) result (
      .clk     (clk),
      .enable  (take_new | take_next),
      .scan_en (scan_en),
      .d       (next_entry),
      .q       (queue_q[k])
    );
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count_q <= 2'd0;
      eq_valid_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_d;
      eq_valid_q <= queue_count_d != 2'd0;
    end
  end

  assign queue_count = queue_count_q;

  // Drop the valid at once in a reset, because the reset arrives asynchronously.
  assign eq_valid = eq_valid_q & ~core_reset;
  assign {eq_sos, eq_index, eq_q, eq_i} = queue_q[0];

  // Check the FIFO and bank bounds
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(store_write && stored_q == 5'(STORED) && !head_from_store));
      assert (!(bank_load && !stall_q && head_valid_q && !head_first));
      assert (!(pop && queue_count_q == 2'd3 && !queue_pop));
    end
  end

endmodule
