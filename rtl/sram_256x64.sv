// Kernel table SRAM

module sram_256x64 (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        stall_q,
  input  logic        pipeline_read,
  input  logic [7:0]  pipeline_address,
  output logic [63:0] pipeline_data,
  input  logic        ring_access,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [63:0] ring_write_data,
  output logic [63:0] ring_data
);

  logic        chip_enable;
  logic [7:0]  address;
  logic [63:0] ram_data;
  logic        pipeline_read_q;
  logic        ring_read_q;
  logic [63:0] pipeline_capture;

  // Freeze pipeline reads in a stall, but let the ring use any cycle that the pipeline leaves idle
  assign chip_enable = (pipeline_read & ~stall_q) | ring_access;
  assign address = ring_access ? ring_address : pipeline_address;

  fakeram_256x64 ram (
    .rd_out  (ram_data),
    .addr_in (address),
    .we_in   (ring_access & ring_write),
    .wd_in   (ring_write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // Mark the reads issued last cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pipeline_read_q <= 1'b0;
      ring_read_q <= 1'b0;
    end else begin
      pipeline_read_q <= pipeline_read & ~stall_q;
      ring_read_q <= ring_access & ~ring_write;
    end
  end

  // Capture every word whatever the stall, because rd_out goes unknown after a cycle without chip enable.
  gated_register #(
    .WIDTH (64)
  ) pipeline_hold (
    .clk     (clk),
    .enable  (pipeline_read_q),
    .scan_en (scan_en),
    .d       (ram_data),
    .q       (pipeline_capture)
  );

  // Keep ring words apart from pipeline words
  gated_register #(
    .WIDTH (64)
  ) ring_hold (
    .clk     (clk),
    .enable  (ring_read_q),
    .scan_en (scan_en),
    .d       (ram_data),
    .q       (ring_data)
  );

  assign pipeline_data = pipeline_read_q ? ram_data : pipeline_capture;

  // Check that the ring only takes idle cycles
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(pipeline_read && !stall_q && ring_access));
    end
  end

endmodule
