// Kernel unit

module kernel_unit (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        stall_q,

  input  logic [2:0]  step,
  input  logic        running,
  input  logic [4:0]  pass,
  input  logic [4:0]  next_zone,
  input  logic        next_use_a,
  input  logic [4:0]  current_zone,
  input  logic        current_use_a,
  input  logic        current_use_b,

  output logic [23:0] tap,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [10:0] table_address,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data,

  input  logic        desc_read,
  output logic        desc_ring_access,
  output logic        desc_ring_write,
  output logic [7:0]  desc_ring_address,
  output logic [31:0] desc_ring_write_data,
  input  logic [31:0] desc_ring_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    WRITE,
    DONE
  } table_state_t;

  logic         setup_a_slot;
  logic         running_a_slot;
  logic         running_b_slot;
  logic [2:0]   a_word;
  logic [2:0]   b_word;
  logic         a_read;
  logic         b_read;
  logic [7:0]   a_address;
  logic [63:0]  a_data;
  logic [63:0]  b_data;

  logic         setup_tap;
  logic         running_tap;
  logic         tap_from_b;
  logic         tap_odd;
  logic         tap_use;
  logic [63:0]  tap_word;
  logic [23:0]  tap_d;

  table_state_t state_q;
  logic         target_desc;
  logic         target_b;
  logic         pipeline_busy;
  logic         ring_access;
  logic         ring_write;
  logic         a_ring_access;
  logic         b_ring_access;
  logic [63:0]  a_ring_data;
  logic [63:0]  b_ring_data;
  logic [63:0]  old_word;
  logic [63:0]  kernel_word;

  // Read kern_a early and kern_b late
  assign setup_a_slot = step == 3'd4;
  assign running_a_slot = running & ~pass[0] & (pass <= 5'd12);
  assign running_b_slot = running & ~pass[0] & (pass >= 5'd14) & (pass <= 5'd28);

  assign a_word = setup_a_slot ? 3'd0 : 3'(pass[4:1] + 4'd1);
  assign b_word = 3'(pass[4:1] - 4'd7);

  assign a_read = setup_a_slot ? next_use_a : running_a_slot & current_use_a;
  assign b_read = running_b_slot & current_use_b;
  assign a_address = {setup_a_slot ? next_zone : current_zone, a_word};

  sram_256x64 kern_a (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .stall_q          (stall_q),
    .pipeline_read    (a_read),
    .pipeline_address (a_address),
    .pipeline_data    (a_data),
    .ring_access      (a_ring_access),
    .ring_write       (ring_write),
    .ring_address     (table_address[8:1]),
    .ring_write_data  (kernel_word),
    .ring_data        (a_ring_data)
  );

  sram_256x64 kern_b (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .stall_q          (stall_q),
    .pipeline_read    (b_read),
    .pipeline_address ({current_zone, b_word}),
    .pipeline_data    (b_data),
    .ring_access      (b_ring_access),
    .ring_write       (ring_write),
    .ring_address     (table_address[8:1]),
    .ring_write_data  (kernel_word),
    .ring_data        (b_ring_data)
  );

  // Pick the tap of the next pass
  assign setup_tap = step == 3'd5;
  assign running_tap = running & (pass <= 5'd30);
  assign tap_from_b = ~setup_tap & (pass >= 5'd15);
  assign tap_odd = ~setup_tap & ~pass[0];
  assign tap_use = setup_tap ? next_use_a : (tap_from_b ? current_use_b : current_use_a);
  assign tap_word = tap_from_b ? b_data : a_data;
  assign tap_d = tap_use ? (tap_odd ? tap_word[47:24] : tap_word[23:0]) : 24'd0;

  gated_register #(
    .WIDTH (24)
  ) broadcast (
    .clk     (clk),
    .enable  ((setup_tap | running_tap) & ~stall_q),
    .scan_en (scan_en),
    .d       (tap_d),
    .q       (tap)
  );

  // Serve the table port in idle cycles
  assign target_desc = table_address[10];
  assign target_b = ~table_address[10] & table_address[9];
  assign pipeline_busy = target_desc ? desc_read : (target_b ? b_read : a_read);
  // Take a cycle in which the pipeline issues no read, stalled cycles included, so that a group
  // held open by a missing beat never blocks the ring
  assign ring_access = ((state_q == READ) | (state_q == WRITE)) & ~(pipeline_busy & ~stall_q);
  assign ring_write = state_q == WRITE;

  assign a_ring_access = ring_access & ~target_desc & ~target_b;
  assign b_ring_access = ring_access & target_b;
  assign desc_ring_access = ring_access & target_desc;
  assign desc_ring_write = ring_write;
  assign desc_ring_address = table_address[7:0];
  assign desc_ring_write_data = table_write_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (table_request) begin
            state_q <= table_state_t'((table_write && target_desc) ? WRITE : READ);
          end
        end
        READ: begin
          if (ring_access) begin
            state_q <= CAPTURE;
          end
        end
        CAPTURE: begin
          state_q <= table_state_t'(table_write ? WRITE : DONE);
        end
        WRITE: begin
          if (ring_access) begin
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Merge one tap into its word, because the macro has no write mask.
  assign old_word = target_b ? b_ring_data : a_ring_data;
  assign kernel_word = table_address[0] ? {16'd0, table_write_data[23:0], old_word[23:0]}
                                        : {16'd0, old_word[47:24], table_write_data[23:0]};

  assign table_done = state_q == DONE;

  always_comb begin
    if (target_desc) begin
      table_read_data = desc_ring_data;
    end else begin
      table_read_data = {8'd0, table_address[0] ? old_word[47:24] : old_word[23:0]};
    end
  end

endmodule
