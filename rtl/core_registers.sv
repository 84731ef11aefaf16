// Core registers

module core_registers (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        end_reset,
  input  logic        end_reset_q,
  input  logic        scan_en,

  input  logic        command_empty,
  input  logic [44:0] command_data,
  output logic        command_pop,

  input  logic        response_full,
  output logic        response_push,
  output logic [44:0] response_data,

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

  localparam logic [11:0] ADDRESS_CONTROL = 12'h800;
  localparam logic [11:0] ADDRESS_STATUS = 12'h801;
  localparam logic [11:0] ADDRESS_TIMING = 12'h802;
  localparam logic [11:0] ADDRESS_DS_COUNT = 12'h803;
  localparam logic [11:0] ADDRESS_US_COUNT = 12'h804;

  localparam logic [31:0] KERNEL_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] DESCRIPTOR_MASK = 32'h001F_1FFF;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE,
    RESPOND
  } state_t;

  state_t      state;

  logic        command_is_read;
  logic [11:0] command_address;
  logic [31:0] command_value;
  logic        command_clock;

  logic        is_kernel;
  logic        is_descriptor;
  logic [31:0] table_mask;
  logic        table_locked;

  logic        response_error;
  logic [31:0] response_value;
  logic        response_clock;
  logic        response_load;
  logic        response_dropped;
  logic        register_error;
  logic [31:0] register_value;

  logic        control_enable;
  logic        status_order;
  logic        status_released;
  logic        status_map_order;
  logic        status_clear;
  logic [15:0] timing_register;
  logic        timing_clock;
  logic [31:0] downstream_count;
  logic        downstream_clock;
  logic [31:0] upstream_count;
  logic        upstream_clock;

  // Take the next command
  assign command_pop = state == IDLE && !command_empty && !response_full;

  clock_gate #(
    .LOAD (45)
  ) u_command_gate (
    .clk         (clk),
    .enable      (command_pop),
    .scan_en     (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_is_read <= command_data[44];
    command_address <= command_data[43:32];
    command_value <= command_data[31:0];
  end

  // Decode the table regions
  assign is_kernel = command_address[11:10] == 2'b00;
  assign is_descriptor = command_address[11:8] == 4'h4;
  assign table_mask = is_descriptor ? DESCRIPTOR_MASK : KERNEL_MASK;
  assign table_locked = control_enable || enable_applied;

  // Drive the table port from the command
  assign table_write = !command_is_read;
  assign table_address = is_descriptor ? {3'b100, command_address[7:0]} : {1'b0, command_address[9:0]};
  assign table_write_data = command_value & table_mask;

  // Read the registers
  always_comb begin
    register_error = 1'b0;
    register_value = '0;
    case (command_address)
      ADDRESS_CONTROL: register_value = {31'b0, control_enable};
      ADDRESS_STATUS: register_value = {27'b0, saturated, status_map_order, status_released, status_order, enable_applied};
      ADDRESS_TIMING: begin
        register_value = {16'b0, timing_register};
        register_error = !command_is_read;
      end
      ADDRESS_DS_COUNT: begin
        register_value = downstream_count;
        register_error = !command_is_read;
      end
      ADDRESS_US_COUNT: begin
        register_value = upstream_count;
        register_error = !command_is_read;
      end
      default: register_error = 1'b1;
    endcase
  end

  // Step through one command
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      table_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_pop) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if ((is_kernel || is_descriptor) && (command_is_read || !table_locked)) begin
            state <= TABLE;
            table_request <= 1'b1;
          end else begin
            state <= RESPOND;
          end
        end
        TABLE: begin
          if (table_done) begin
            state <= RESPOND;
            table_request <= 1'b0;
          end
        end
        RESPOND: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the response
  assign response_load = state == EXECUTE || (state == TABLE && table_done);

  clock_gate #(
    .LOAD (33)
  ) u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .scan_en     (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == TABLE) begin
      response_error <= 1'b0;
      response_value <= command_is_read ? table_read_data & table_mask : command_value;
    end else if (is_kernel || is_descriptor) begin
      response_error <= !command_is_read && table_locked;
      response_value <= command_value;
    end else begin
      response_error <= register_error;
      response_value <= command_is_read ? register_value : command_value;
    end
  end

  // Drop the response of a command caught by a FIFO end reset.
  // The core finishes the command, but the ring side no longer expects it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_dropped <= 1'b0;
    end else if (end_reset) begin
      response_dropped <= 1'b1;
    end else if (command_pop) begin
      response_dropped <= 1'b0;
    end
  end

  assign response_push = state == RESPOND && !response_dropped && !end_reset_q;
  assign response_data = {response_error, command_address, response_value};

  // Write the control register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_enable <= 1'b0;
    end else if (state == EXECUTE && !command_is_read && command_address == ADDRESS_CONTROL) begin
      control_enable <= command_value[0];
    end
  end

  assign enable_request = control_enable;

  // Set and clear the sticky status bits
  assign status_clear = state == EXECUTE && !command_is_read && command_address == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_order <= 1'b0;
      status_released <= 1'b0;
      status_map_order <= 1'b0;
    end else begin
      status_order <= order_error || (status_order && !(status_clear && command_value[1]));
      status_released <= released_error || (status_released && !(status_clear && command_value[2]));
      status_map_order <= map_order_error || (status_map_order && !(status_clear && command_value[3]));
    end
  end

  // Clear the saturation flag in the output stage
  assign saturated_clear = status_clear & command_value[4];

  // Keep the last timing word
  clock_gate #(
    .LOAD (16)
  ) u_timing_gate (
    .clk         (clk),
    .enable      (timing_word_taken || core_reset),
    .scan_en     (scan_en),
    .gated_clock (timing_clock)
  );

  always_ff @(posedge timing_clock) begin
    if (core_reset) begin
      timing_register <= '0;
    end else begin
      timing_register <= timing_word;
    end
  end

  // Count the symbols
  clock_gate #(
    .LOAD (32)
  ) u_downstream_gate (
    .clk         (clk),
    .enable      (downstream_symbol || core_reset),
    .scan_en     (scan_en),
    .gated_clock (downstream_clock)
  );

  always_ff @(posedge downstream_clock) begin
    if (core_reset) begin
      downstream_count <= '0;
    end else begin
      downstream_count <= downstream_count + 1'b1;
    end
  end

  clock_gate #(
    .LOAD (32)
  ) u_upstream_gate (
    .clk         (clk),
    .enable      (upstream_symbol || core_reset),
    .scan_en     (scan_en),
    .gated_clock (upstream_clock)
  );

  always_ff @(posedge upstream_clock) begin
    if (core_reset) begin
      upstream_count <= '0;
    end else begin
      upstream_count <= upstream_count + 1'b1;
    end
  end

endmodule
