// Control unit

module control_unit #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        core_reset,
  input  logic        ring_in_valid,
  input  logic [51:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [51:0] ring_out_data,
  output logic        table_request,
  output logic        table_write,
  output logic [10:0] table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  output logic        enable_request,
  input  logic        enable_applied,
  input  logic        order_error,
  input  logic        released_error,
  input  logic        map_order_error,
  input  logic        timing_word_taken,
  input  logic [15:0] timing_word,
  input  logic        downstream_symbol,
  input  logic        upstream_symbol,
  input  logic        saturated,
  output logic        saturated_clear
);

  logic        ring_reset;
  logic        core_end_reset;
  logic        ring_end_reset;
  logic        core_end_reset_q;
  logic        ring_end_reset_q;
  logic        core_running;

  logic        command_full;
  logic        command_push;
  logic [44:0] command_write_data;
  logic        command_empty;
  logic        command_pop;
  logic [44:0] command_read_data;

  logic        response_full;
  logic        response_push;
  logic [44:0] response_write_data;
  logic        response_empty;
  logic        response_pop;
  logic [44:0] response_read_data;

  // Synchronize the resets
  reset_control u_reset_control (
    .clk                      (clk),
    .ring_clk                 (ring_clk),
    .rst_n                    (rst_n),
    .ring_rst_n               (ring_rst_n),
    .test_mode                (test_mode),
    .core_reset               (core_reset),
    .ring_reset               (ring_reset),
    .core_end_reset           (core_end_reset),
    .ring_end_reset           (ring_end_reset),
    .core_end_reset_q         (core_end_reset_q),
    .ring_end_reset_q         (ring_end_reset_q),
    .core_end_running_in_ring (core_running)
  );

  // Ring side
  ring_node #(
    .NODE (NODE)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .end_reset      (ring_end_reset_q),
    .core_running   (core_running),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .command_full   (command_full),
    .command_push   (command_push),
    .command_data   (command_write_data),
    .response_empty (response_empty),
    .response_data  (response_read_data),
    .response_pop   (response_pop)
  );

  // Commands towards the core
  async_fifo #(
    .WIDTH        (45),
    .ADDRESS_BITS (3)
  ) u_command_fifo (
    .scan_en      (scan_en),
    .write_clock  (ring_clk),
    .write_reset  (ring_end_reset),
    .write_reset_q   (ring_end_reset_q),
    .write_enable (command_push),
    .write_data   (command_write_data),
    .full         (command_full),
    .read_clock   (clk),
    .read_reset   (core_end_reset),
    .read_reset_q    (core_end_reset_q),
    .read_enable  (command_pop),
    .read_data    (command_read_data),
    .empty        (command_empty)
  );

  // Responses towards the ring
  async_fifo #(
    .WIDTH        (45),
    .ADDRESS_BITS (3)
  ) u_response_fifo (
    .scan_en      (scan_en),
    .write_clock  (clk),
    .write_reset  (core_end_reset),
    .write_reset_q   (core_end_reset_q),
    .write_enable (response_push),
    .write_data   (response_write_data),
    .full         (response_full),
    .read_clock   (ring_clk),
    .read_reset   (ring_end_reset),
    .read_reset_q    (ring_end_reset_q),
    .read_enable  (response_pop),
    .read_data    (response_read_data),
    .empty        (response_empty)
  );

  // Core side
  core_registers u_core_registers (
    .clk               (clk),
    .core_reset        (core_reset),
    .end_reset         (core_end_reset),
    .end_reset_q       (core_end_reset_q),
    .scan_en           (scan_en),
    .command_empty     (command_empty),
    .command_data      (command_read_data),
    .command_pop       (command_pop),
    .response_full     (response_full),
    .response_push     (response_push),
    .response_data     (response_write_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .enable_request    (enable_request),
    .enable_applied    (enable_applied),
    .order_error       (order_error),
    .released_error    (released_error),
    .map_order_error   (map_order_error),
    .timing_word_taken (timing_word_taken),
    .timing_word       (timing_word),
    .downstream_symbol (downstream_symbol),
    .upstream_symbol   (upstream_symbol),
    .saturated         (saturated),
    .saturated_clear   (saturated_clear)
  );

endmodule
