// Transmit buffer and alignment

module transmit_unit (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         map_valid,
  output logic         map_ready,
  input  logic [7:0]   map_i,
  input  logic [7:0]   map_q,
  input  logic [10:0]  map_index,
  input  logic         map_sos,
  input  logic         tim_valid,
  output logic         tim_ready,
  input  logic [15:0]  tim_word,
  input  logic         symbol_start,
  output logic         pair_ready,
  output logic         a_present,
  output logic         b_present,
  output logic         symbol_error,
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic         timing_word_taken,
  output logic [15:0]  timing_word,
  output logic         upstream_symbol,
  output logic         map_order_error,
  output logic         released_error
);

  logic [2:0]        write_enable;
  logic [2:0][7:0]   write_address;
  logic [2:0][127:0] write_data;
  logic [2:0]        buffer_held;
  logic [2:0]        buffer_complete;
  logic [2:0][1:0]   buffer_number;
  logic [2:0]        release_buffer;
  logic              release_hold;
  logic [1:0]        skip_add;
  logic [1:0]        upcoming_number;
  logic [2:0]        a_select;
  logic [2:0]        b_select;

  logic              read_present;
  logic [2:0]        read_target;
  logic [2:0]        read_select;
  logic [2:0]        read_source_q;
  logic [2:0]        ram_enable;
  logic [2:0][7:0]   ram_address;
  logic [2:0][127:0] buffer_data;

  tx_packer u_tx_packer (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_i           (map_i),
    .map_q           (map_q),
    .map_index       (map_index),
    .map_sos         (map_sos),
    .release_hold    (release_hold),
    .release_buffer  (release_buffer),
    .skip_add        (skip_add),
    .upcoming_number (upcoming_number),
    .buffer_held     (buffer_held),
    .buffer_complete (buffer_complete),
    .buffer_number   (buffer_number),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .upstream_symbol (upstream_symbol),
    .map_order_error (map_order_error)
  );

  alignment u_alignment (
    .clk               (clk),
    .core_reset        (core_reset),
    .tim_valid         (tim_valid),
    .tim_ready         (tim_ready),
    .tim_word          (tim_word),
    .symbol_start      (symbol_start),
    .buffer_held       (buffer_held),
    .buffer_complete   (buffer_complete),
    .buffer_number     (buffer_number),
    .upcoming_number   (upcoming_number),
    .release_hold      (release_hold),
    .release_buffer    (release_buffer),
    .skip_add          (skip_add),
    .pair_ready        (pair_ready),
    .a_present         (a_present),
    .b_present         (b_present),
    .symbol_error      (symbol_error),
    .a_select          (a_select),
    .b_select          (b_select),
    .timing_word_taken (timing_word_taken),
    .timing_word       (timing_word),
    .released_error    (released_error)
  );

  // Route the window read to the buffer of its half
  assign read_present = read_half ? b_present : a_present;
  assign read_target = read_half ? b_select : a_select;

  // Skip the SRAM for an absent half, and for any read before the pair is ready, so that a read never meets a write.
  assign read_select = read_target & {3{read_enable & read_present & pair_ready}};

  // Share each SRAM between writer and window
  for (genvar b = 0; b < 3; b++) begin : g_port
    assign ram_enable[b] = write_enable[b] | read_select[b];
    assign ram_address[b] = read_select[b] ? read_address : write_address[b];
  end

  sram_256x128 tx0 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (ram_enable[0]),
    .write      (write_enable[0]),
    .address    (ram_address[0]),
    .write_data (write_data[0]),
    .read_data  (buffer_data[0])
  );

  sram_256x128 tx1 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (ram_enable[1]),
    .write      (write_enable[1]),
    .address    (ram_address[1]),
    .write_data (write_data[1]),
    .read_data  (buffer_data[1])
  );

  sram_256x128 tx2 (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .enable     (ram_enable[2]),
    .write      (write_enable[2]),
    .address    (ram_address[2]),
    .write_data (write_data[2]),
    .read_data  (buffer_data[2])
  );

  // Remember which buffer was read last
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_source_q <= 3'b000;
    end else if (read_select != 3'b000) begin
      read_source_q <= read_select;
    end
  end

  assign read_data = (buffer_data[0] & {128{read_source_q[0]}})
                   | (buffer_data[1] & {128{read_source_q[1]}})
                   | (buffer_data[2] & {128{read_source_q[2]}});

  // Check that the pair in use is never written
  always_ff @(posedge clk) begin
    if (!core_reset && pair_ready) begin
      assert ((write_enable & a_select & {3{a_present}}) == 3'b000);
      assert ((write_enable & b_select & {3{b_present}}) == 3'b000);
    end
  end

  // Check that every read finds a complete buffer
  always_ff @(posedge clk) begin
    if (!core_reset && read_enable && read_present) begin
      assert (pair_ready);
      assert (read_target != 3'b000);
      assert ((read_target & ~buffer_complete) == 3'b000);
    end
  end

endmodule
