// Clock gate model for the ring race test

`timescale 1ns / 1ps

module clock_gate #(
  parameter int LOAD = 16
) (
  input  logic  clk,
  input  logic  enable,
  input  logic  scan_en,
  output logic  gated_clock
);

  realtime enable_delay;
  logic    enable_late;
  logic    latched;

  initial begin
    int delay_ps;
    if (!$value$plusargs("icg_enable_delay_ps=%d", delay_ps)) begin
      delay_ps = 20;
    end
    enable_delay = delay_ps / 1000.0;
  end

  // Delay the enable by the gate's extra setup, about 45 ps against 25 ps for a flop, so that a term that changes
  // just before an edge can reach a flop in time and miss the latch. +icg_enable_delay_ps=0 gives equal setup.
  always @(enable or scan_en) begin
    if (enable_delay > 0.0) begin
      enable_late <= #(enable_delay) enable || scan_en;
    end else begin
      enable_late = enable || scan_en;
    end
  end

  // Latch the enable while the clock is low, and hold it while the clock is high
  always @(clk or enable_late) begin
    if (!clk) begin
      latched = enable_late;
    end
  end

  assign gated_clock = clk && latched;

endmodule
