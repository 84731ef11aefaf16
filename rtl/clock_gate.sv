// Clock gate

module clock_gate #(
  parameter int LOAD = 16
) (
  input  logic  clk,
  input  logic  enable,
  input  logic  scan_en,
  output logic  gated_clock
);

  // Size the cell by the number of flops it drives
  if (LOAD <= 16) begin : g_x1
    ICGx1_ASAP7_75t_R icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clock)
    );
  end else if (LOAD <= 32) begin : g_x2
    ICGx2_ASAP7_75t_R icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clock)
    );
  end else if (LOAD <= 48) begin : g_x3
    ICGx3_ASAP7_75t_R icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clock)
    );
  end else begin : g_x4
    ICGx4_ASAP7_75t_R icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clock)
    );
  end

endmodule
