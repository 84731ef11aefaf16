// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 5.0;

  // Every chain is checked on its own stream, so that a hop into another chain shows up
  // even between chains of equal length. The walking one repeats every 8 + chain bits.
  localparam int WALK_BASE = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int longest;
  int flush_cycles;
  int total_cycles;

  alic dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fft_valid      (1'b0),
    .fft_sos        (1'b0),
    .fft_i          (16'd0),
    .fft_q          (16'd0),
    .fft_index      (12'd0),
    .eq_ready       (1'b0),
    .map_valid      (1'b0),
    .map_sos        (1'b0),
    .map_i          (8'd0),
    .map_q          (8'd0),
    .map_index      (11'd0),
    .tim_valid      (1'b0),
    .tim_word       (16'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (52'd0),
    .eq_i           (),
    .eq_q           (),
    .eq_index       (),
    .eq_sos         (),
    .eq_valid       (),
    .fft_ready      (),
    .map_ready      (),
    .tim_ready      (),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  // Drive both clocks in phase, as the tester does in shift
  always #(SHIFT_PERIOD / 2) begin
    clk = !clk;
    ring_clk = !ring_clk;
  end

  // Give the bit of a chain's stream at a cycle, 0011 for the flush and then a walking one
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < flush_cycles)
      return ((cycle + chain) >> 1) & 1;
    return (cycle - flush_cycles) % (WALK_BASE + chain) == 0;
  endfunction

  initial begin
    int failed;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        $fatal(1, "scan_flush: no length for chain %0d (+length%0d=N)", chain, chain);
      length[chain] = value;
      longest = value > longest ? value : longest;
    end
    flush_cycles = longest;
    total_cycles = 3 * longest;
    $display("scan_flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total_cycles);

    // Sample each scan_out and drive the next scan_in bit at the falling edge.
    // After rising edge n the last flop holds the bit driven before rising edge n - length + 1.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = stream_bit(chain, cycle - length[chain]) ^ (length[chain] % 2 == 1);
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end

      // Release the resets after the flush.
      // No scan flop has a reset pin, so the resets reach the chains only through the D logic,
      // which scan_en deselects. The flush runs under reset to show that shift ignores it.
      if (cycle == flush_cycles) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("scan_flush: cycle %0d, resets released, walking one from here", cycle);
      end
      if (cycle % 500 == 0) begin
        $display("scan_flush: cycle %0d of %0d", cycle, total_cycles);
        $fflush();
      end
    end

    // Report per chain
    failed = 0;
    $display("scan_flush: chain  length  checked  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: %5d  %6d  %7d  %10d  %7d  %s", chain, length[chain], checked[chain],
               mismatches[chain], unknowns[chain], mismatches[chain] ? "FAIL" : "pass");
      failed += mismatches[chain] != 0;
    end
    $display("scan_flush: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed)
      $display("SCAN_FLUSH FAIL");
    else
      $display("SCAN_FLUSH PASS");
    $finish;
  end

endmodule
