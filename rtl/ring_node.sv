// Control ring node

module ring_node #(
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        end_reset,
  input  logic        core_running,

  input  logic        ring_in_valid,
  input  logic [51:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [51:0] ring_out_data,

  input  logic        command_full,
  output logic        command_push,
  output logic [44:0] command_data,

  input  logic        response_empty,
  input  logic [44:0] response_data,
  output logic        response_pop
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  logic        in_valid;
  logic [51:0] in_data;
  logic        out_valid;

  logic [3:0]  in_node;
  logic        in_retry;
  logic        in_error;
  logic [1:0]  in_op;
  logic [11:0] in_address;
  logic [31:0] in_payload;

  logic        in_first;
  logic        held_valid;

  logic        is_command;
  logic        can_take;
  logic        take;
  logic        refuse;
  logic        refuse_first;
  logic        slot_free;
  logic        send_response;

  // Register the ring inputs
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // Split the ring word
  assign in_node = in_data[51:48];
  assign in_retry = in_data[47];
  assign in_error = in_data[46];
  assign in_op = in_data[45:44];
  assign in_address = in_data[43:32];
  assign in_payload = in_data[31:0];

  // Decide whether to take the command.
  // A resent command keeps its retry flag, and the first retried one also carries the first flag in bit 46, so
  // that a new command equal to it is never taken in its place. end_reset is a registered copy of the FIFO end
  // reset, because the raw reset can assert just before an edge and must not steer these flops two ways.
  assign in_first = in_retry && in_error;
  assign is_command = in_valid && in_node == NODE && (in_op == OP_WRITE || in_op == OP_READ) && (in_retry || !in_error);
  assign can_take = core_running && !end_reset && !command_full;
  assign take = is_command && can_take && (!held_valid || in_first);
  assign refuse = is_command && !take;

  assign command_push = take;
  assign command_data = {in_op == OP_READ, in_address, in_payload};

  // Mark the first retried command, and keep the mark on it while it is refused again
  assign refuse_first = !held_valid || in_first;

  // Retry every later command until the first retried one is taken
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held_valid <= 1'b0;
    end else if (refuse) begin
      held_valid <= 1'b1;
    end else if (take) begin
      held_valid <= 1'b0;
    end
  end

  // Fill an empty slot with a response
  assign slot_free = !in_valid || take;
  assign send_response = slot_free && !response_empty;
  assign response_pop = send_response;

  // Register the ring outputs
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_response || (in_valid && !take);
    end

    if (send_response) begin
      ring_out_data <= {NODE, 1'b0, response_data[44], OP_RESPONSE, response_data[43:0]};
    end else if (refuse) begin
      ring_out_data <= {in_node, 1'b1, refuse_first, in_data[45:0]};
    end else begin
      ring_out_data <= in_data;
    end
  end

  // Drop the slot as soon as the ring reset asserts, without waiting for an edge
  assign ring_out_valid = out_valid && !ring_reset;

endmodule
