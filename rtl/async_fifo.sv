// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 45,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             scan_en,

  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_reset_q,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clock,
  input  logic             read_reset,
  input  logic             read_reset_q,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_gray_in_write;
  logic [ADDRESS_BITS:0] read_gray_wrapped;
  logic                  push;

  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] write_gray_in_read;
  logic                  pop;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Bring each pointer across
  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_in_write)
  );

  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_in_read)
  );

  // Report full while the write end is in reset.
  // The flag takes the registered copy of the reset, so that every flop behind it decides from one sample.
  assign read_gray_wrapped = {~read_gray_in_write[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_in_write[ADDRESS_BITS-2:0]};
  assign full = write_reset_q || write_gray == read_gray_wrapped;
  assign push = write_enable && !full;
  assign write_binary_next = write_binary + 1'b1;

  // Advance the write pointer
  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Write one entry under its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam logic [ADDRESS_BITS-1:0] INDEX = entry;

    logic             entry_clock;
    logic [WIDTH-1:0] word;

    clock_gate #(
      .LOAD (WIDTH)
    ) u_entry_gate (
      .clk         (write_clock),
      .enable      (push && write_binary[ADDRESS_BITS-1:0] == INDEX),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // Report empty while the read end is in reset, from the registered copy as for full
  assign empty = read_reset_q || read_gray == write_gray_in_read;
  assign pop = read_enable && !empty;
  assign read_binary_next = read_binary + 1'b1;

  // Advance the read pointer
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read the word straight from the write side.
  // Its path needs the same bound as the Gray pointers, because a core-side
  // pointer can show a new word two clk edges after the write.
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
