// Transmit point packer

module tx_packer (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            map_valid,
  output logic            map_ready,
  input  logic [7:0]      map_i,
  input  logic [7:0]      map_q,
  input  logic [10:0]     map_index,
  input  logic            map_sos,
  input  logic            release_hold,
  input  logic [2:0]      release_buffer,
  input  logic [1:0]      skip_add,
  output logic [1:0]      upcoming_number,
  output logic [2:0]      buffer_held,
  output logic [2:0]      buffer_complete,
  output logic [2:0][1:0] buffer_number,
  output logic [2:0]      write_enable,
  output logic [2:0][7:0] write_address,
  output logic [2:0][127:0] write_data,
  output logic            upstream_symbol,
  output logic            map_order_error
);

  logic             ready_q;
  logic             port_valid_q;
  logic [27:0]      port_beat_q;
  logic             skid_valid_q;
  logic [27:0]      skid_beat_q;
  logic             skid_load;
  logic [1:0]       beat_count;
  logic             ready_next;

  logic [27:0]      head_beat;
  logic             head_valid;
  logic             head_sos;
  logic [10:0]      head_index;
  logic [15:0]      head_point;

  logic             open_q;
  logic [1:0]       open_buffer_q;
  logic [7:0]       word_address_q;
  logic [10:0]      last_index_q;
  logic             close_pending_q;
  logic             started_q;
  logic [1:0]       next_number_q;
  logic [2:0]       skip_q;
  logic             dropping_q;
  logic [7:0][15:0] word_q;
  logic             upstream_symbol_q;
  logic             map_order_error_q;

  logic [2:0]       held_q;
  logic [2:0]       closed_q;
  logic [2:0][1:0]  number_q;
  logic [2:0][8:0]  fill_q;

  logic [2:0]       open_mask;
  logic [2:0]       behind_fill;
  logic             flush_allowed;
  logic             port_in_order;
  logic             skid_in_order;
  logic             port_same_word;
  logic             skid_same_word;
  logic             in_order;
  logic             same_word;
  logic             last_point;
  logic [2:0]       free;
  logic [2:0]       clean;
  logic             any_free;
  logic [1:0]       chosen;

  logic             consume;
  logic             flush;
  logic             new_word;
  logic             insert_point;
  logic             start_symbol;
  logic             start_dropped;
  logic             release_open;
  logic             end_symbol;
  logic             set_close_pending;
  logic             order_error;
  logic             open_clear;
  logic             chase_q;
  logic             flush_ready;
  logic [2:0]       fill_write;
  logic [2:0]       fill_advance;

  // Register the mapper port
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_beat_q <= {map_sos, map_index, map_i, map_q};
    end
    if (skid_load) begin
      skid_beat_q <= port_beat_q;
    end
  end

  // Move a beat that was not taken into the skid slot
  assign skid_load = skid_valid_q ? consume : (port_valid_q & ~consume);

  // Count a beat on every edge where ready is high, so that the skid slot always has room behind a registered ready.
  assign beat_count = {1'b0, port_valid_q} + {1'b0, skid_valid_q} + {1'b0, ready_q};
  assign ready_next = beat_count <= {1'b0, consume} + 2'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (ready_q) begin
        port_valid_q <= map_valid;
      end else if (!(skid_valid_q && !consume)) begin
        port_valid_q <= 1'b0;
      end
      if (skid_load) begin
        skid_valid_q <= port_valid_q;
      end
    end
  end

  assign map_ready = ready_q & ~core_reset;

  // Present the oldest beat
  assign head_valid = port_valid_q | skid_valid_q;
  assign head_beat = skid_valid_q ? skid_beat_q : port_beat_q;
  assign head_sos = head_beat[27];
  assign head_index = head_beat[26:16];
  assign head_point = head_beat[15:0];

  // Compare the open word with each clear pointer
  for (genvar b = 0; b < 3; b++) begin : g_behind
    assign behind_fill[b] = {1'b0, word_address_q} <= fill_q[b];
  end

  // Allow a word only at or below the clear pointer, so that clearing never overwrites data.
  always_comb begin
    case (open_buffer_q)
      2'd1: flush_allowed = behind_fill[1];
      2'd2: flush_allowed = behind_fill[2];
      default: flush_allowed = behind_fill[0];
    endcase
  end

  // Compare both slots ahead of the select, which keeps the select off the compare path.
  assign port_in_order = port_beat_q[26:16] > last_index_q;
  assign skid_in_order = skid_beat_q[26:16] > last_index_q;
  assign port_same_word = port_beat_q[26:19] == word_address_q;
  assign skid_same_word = skid_beat_q[26:19] == word_address_q;
  assign in_order = skid_valid_q ? skid_in_order : port_in_order;
  assign same_word = skid_valid_q ? skid_same_word : port_same_word;
  assign last_point = &head_index;

  // Choose a free buffer, cleared ones first
  assign free = ~held_q;
  for (genvar b = 0; b < 3; b++) begin : g_clean
    assign clean[b] = free[b] & fill_q[b][8];
  end
  assign any_free = |free;

  always_comb begin
    if (clean[0]) begin
      chosen = 2'd0;
    end else if (clean[1]) begin
      chosen = 2'd1;
    end else if (clean[2]) begin
      chosen = 2'd2;
    end else if (free[0]) begin
      chosen = 2'd0;
    end else if (free[1]) begin
      chosen = 2'd1;
    end else begin
      chosen = 2'd2;
    end
  end

  // Decide the step for the head beat
  always_comb begin
    consume = 1'b0;
    flush = 1'b0;
    new_word = 1'b0;
    insert_point = 1'b0;
    start_symbol = 1'b0;
    start_dropped = 1'b0;
    end_symbol = 1'b0;
    set_close_pending = 1'b0;
    order_error = 1'b0;
    if (close_pending_q) begin
      flush = flush_ready;
      end_symbol = flush_ready;
    end else if (head_valid) begin
      if (!head_sos) begin
        if (!open_q || !in_order) begin
          consume = 1'b1;
          order_error = open_q | (started_q & ~dropping_q);
        end else if (same_word) begin
          consume = 1'b1;
          insert_point = 1'b1;
          set_close_pending = last_point;
        end else if (flush_ready) begin
          consume = 1'b1;
          flush = 1'b1;
          new_word = 1'b1;
          set_close_pending = last_point;
        end
      end else if (!release_hold && (!open_q || flush_ready)) begin
        flush = open_q;
        end_symbol = open_q;
        if (skip_q != 3'd0) begin
          consume = 1'b1;
          start_dropped = 1'b1;
        end else if (any_free) begin
          consume = 1'b1;
          start_symbol = 1'b1;
          new_word = 1'b1;
          set_close_pending = last_point;
        end
      end
    end
  end

  // Drop the rest of a symbol released while open
  assign release_open = |(release_buffer & held_q & open_mask);

  // Track the open symbol
  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_q <= 1'b0;
      open_buffer_q <= 2'd0;
      word_address_q <= 8'd0;
      last_index_q <= 11'd0;
      close_pending_q <= 1'b0;
      started_q <= 1'b0;
      next_number_q <= 2'd0;
      skip_q <= 3'd0;
      dropping_q <= 1'b0;
      upstream_symbol_q <= 1'b0;
      map_order_error_q <= 1'b0;
    end else begin
      if (start_symbol) begin
        open_q <= 1'b1;
        open_buffer_q <= chosen;
        started_q <= 1'b1;
        dropping_q <= 1'b0;
        next_number_q <= next_number_q + 2'd1;
      end else if (start_dropped) begin
        open_q <= 1'b0;
        started_q <= 1'b1;
        dropping_q <= 1'b1;
        next_number_q <= next_number_q + 2'd1;
      end else if (release_open) begin
        open_q <= 1'b0;
        dropping_q <= 1'b1;
      end else if (end_symbol) begin
        open_q <= 1'b0;
      end
      skip_q <= skip_q + {1'b0, skip_add} - {2'b0, start_dropped};
      if (new_word) begin
        word_address_q <= head_index[10:3];
      end
      if (new_word || insert_point) begin
        last_index_q <= head_index;
      end
      close_pending_q <= close_pending_q ? ~(end_symbol | release_open) : (set_close_pending & ~release_open);
      upstream_symbol_q <= start_symbol | start_dropped;
      map_order_error_q <= order_error;
    end
  end

  assign upstream_symbol = upstream_symbol_q;
  assign upcoming_number = next_number_q + skip_q[1:0];
  assign map_order_error = map_order_error_q;

  // Collect points of the open word
  for (genvar p = 0; p < 8; p++) begin : g_slot
    logic slot_hit;

    assign slot_hit = head_index[2:0] == 3'(p);

    gated_register #(
      .WIDTH (16)
    ) slot (
      .clk     (clk),
      .enable  (new_word | (insert_point & slot_hit)),
      .scan_en (scan_en),
      .d       (slot_hit ? head_point : 16'd0),
      .q       (word_q[p])
    );
  end

  // Clear the open buffer only while no beat waits or in a chase cycle, which keeps the beat decision off its address and data selects.
  assign open_clear = ~(head_valid | close_pending_q) | chase_q;
  assign flush_ready = flush_allowed & ~chase_q;

  // Chase the clear pointer while the open word is ahead of it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      chase_q <= 1'b0;
    end else begin
      chase_q <= open_q & ~flush_allowed & (head_valid | close_pending_q);
    end
  end

  // Track each buffer and its clear pointer
  for (genvar b = 0; b < 3; b++) begin : g_open
    assign open_mask[b] = open_q & (open_buffer_q == 2'(b));
  end

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic closing;
    logic opening;
    logic releasing;

    assign closing = end_symbol & open_mask[b];
    assign opening = start_symbol & (chosen == 2'(b));
    assign releasing = release_buffer[b] & held_q[b];

    // Clear one word per cycle up to the end
    assign fill_write[b] = ~fill_q[b][8] & (~open_mask[b] | open_clear) & ~core_reset;
    assign fill_advance[b] = fill_write[b] | (flush & open_mask[b] & ({1'b0, word_address_q} == fill_q[b]));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        held_q[b] <= 1'b0;
        closed_q[b] <= 1'b0;
        number_q[b] <= 2'd0;
        fill_q[b] <= 9'd0;
      end else begin
        if (opening) begin
          held_q[b] <= 1'b1;
          closed_q[b] <= 1'b0;
          number_q[b] <= next_number_q;
        end else if (releasing) begin
          held_q[b] <= 1'b0;
          closed_q[b] <= 1'b0;
        end else if (closing) begin
          closed_q[b] <= 1'b1;
        end
        if (releasing) begin
          fill_q[b] <= 9'd0;
        end else if (fill_advance[b]) begin
          fill_q[b] <= fill_q[b] + 9'd1;
        end
      end
    end

    // Drive the write port
    assign write_enable[b] = (flush & open_mask[b]) | fill_write[b];
    assign write_address[b] = (open_mask[b] & ~open_clear) ? word_address_q : fill_q[b][7:0];
    assign write_data[b] = word_q & {128{open_mask[b] & ~open_clear}};

    // Report the buffer to the alignment unit
    assign buffer_held[b] = held_q[b];
    assign buffer_complete[b] = held_q[b] & closed_q[b] & fill_q[b][8];
    assign buffer_number[b] = number_q[b];
  end

endmodule
