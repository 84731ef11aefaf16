// Transmit buffer SRAM

module sram_256x128 (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         read_q;
  logic [127:0] ram_data;
  logic [127:0] capture_data;

  fakeram_256x128 ram (
    .rd_out  (ram_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Mark a read issued last cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= enable & ~write;
    end
  end

  // Capture the word after every read, because rd_out goes unknown after a cycle without chip enable.
  gated_register #(
    .WIDTH (128)
  ) capture (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .d       (ram_data),
    .q       (capture_data)
  );

  assign read_data = read_q ? ram_data : capture_data;

endmodule
