// Global stall

module stall_control (
  input  logic       clk,
  input  logic       core_reset,

  input  logic [1:0] queue_count,
  input  logic       result_push,
  input  logic       eq_ready,

  input  logic       bank_valid,
  input  logic [1:0] bank_tag,
  input  logic       group_open,
  input  logic [1:0] open_tag,
  input  logic       fifo_empty_next,
  input  logic       beat_valid,
  input  logic       fft_valid,

  input  logic [2:0] step,
  input  logic       symbol_seen,
  input  logic       pair_ready,

  output logic       stall_q
);

  logic       queue_pop;
  logic [2:0] queue_next;
  logic       output_full;
  logic       beat_missing;
  logic       pair_missing;
  logic       stall;

  // Stop before the skid buffer overflows
  assign queue_pop = (queue_count != 2'd0) & eq_ready;
  assign queue_next = 3'(queue_count) + 3'(result_push) - 3'(queue_pop);
  assign output_full = queue_next == 3'd3;

  // Wait for a missing beat
  assign beat_missing = bank_valid
                      & group_open
                      & (bank_tag == open_tag)
                      & fifo_empty_next
                      & ~beat_valid
                      & ~fft_valid;

  // Wait for the transmit pair
  assign pair_missing = symbol_seen & ~pair_ready & ((step == 3'd2) | (step == 3'd3));

  assign stall = output_full | beat_missing | pair_missing;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

endmodule
