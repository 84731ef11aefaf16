// Multiply-accumulate lane

module lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        stall_q,

  input  logic [23:0] tap,
  input  logic        product_valid,
  input  logic [15:0] point,
  input  logic        combine_valid,
  input  logic        accumulate_valid,
  input  logic        accumulate_first,

  output logic [26:0] sum_real,
  output logic [26:0] sum_imag
);

  logic [41:0]        real_real;
  logic [41:0]        imag_imag;
  logic [41:0]        real_imag;
  logic [41:0]        imag_real;
  logic [167:0]       product_q;
  logic [20:0]        real_real_sum;
  logic [20:0]        real_real_carry;
  logic [20:0]        imag_imag_sum;
  logic [20:0]        imag_imag_carry;
  logic [20:0]        real_imag_sum;
  logic [20:0]        real_imag_carry;
  logic [20:0]        imag_real_sum;
  logic [20:0]        imag_real_carry;
  logic [20:0]        combined_real;
  logic [20:0]        combined_imag;
  logic [41:0]        combined_q;
  logic signed [20:0] combined_real_q;
  logic signed [20:0] combined_imag_q;
  logic [53:0]        accumulator_q;
  logic signed [26:0] accumulator_real_q;
  logic signed [26:0] accumulator_imag_q;
  logic signed [26:0] sum_real_d;
  logic signed [26:0] sum_imag_d;

  // Reduce one real product to carry-save form, because a full multiply does not fit the cycle behind the broadcast.
  function automatic logic [41:0] booth_product(input logic [11:0] multiplicand, input logic [7:0] multiplier);
    logic [20:0] rows [5];
    logic [20:0] sum;
    logic [20:0] carry;
    logic [20:0] partial_sum;
    logic [20:0] partial_carry;
    logic [8:0]  bits;
    logic        one;
    logic        two;
    logic        negative;
    logic [20:0] magnitude;

    // Recode the multiplier in radix 4
    bits = {multiplier, 1'b0};
    rows[4] = 21'd0;
    for (int i = 0; i < 4; i++) begin
      one = bits[2*i+1] ^ bits[2*i];
      two = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      negative = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
      if (one) begin
        magnitude = {{9{multiplicand[11]}}, multiplicand};
      end else if (two) begin
        magnitude = {{8{multiplicand[11]}}, multiplicand, 1'b0};
      end else begin
        magnitude = 21'd0;
      end
      rows[i] = (magnitude ^ {21{negative}}) << (2 * i);
      rows[4][2*i] = negative;
    end

    // Compress five rows to two
    partial_sum = rows[0] ^ rows[1] ^ rows[2];
    partial_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum = partial_sum ^ partial_carry ^ rows[3];
    carry = ((partial_sum & partial_carry) | (partial_sum & rows[3]) | (partial_carry & rows[3])) << 1;
    partial_sum = sum ^ carry ^ rows[4];
    partial_carry = ((sum & carry) | (sum & rows[4]) | (carry & rows[4])) << 1;
    booth_product = {partial_sum, partial_carry};
  endfunction

  // Form the four real products
  assign real_real = booth_product(tap[23:12], point[15:8]);
  assign imag_imag = booth_product(tap[11:0], point[7:0]);
  assign real_imag = booth_product(tap[23:12], point[7:0]);
  assign imag_real = booth_product(tap[11:0], point[15:8]);

  gated_register #(
    .WIDTH (168)
  ) products (
    .clk     (clk),
    .enable  (product_valid & ~stall_q),
    .scan_en (scan_en),
    .d       ({real_real, imag_imag, real_imag, imag_real}),
    .q       (product_q)
  );

  assign {real_real_sum, real_real_carry, imag_imag_sum, imag_imag_carry,
          real_imag_sum, real_imag_carry, imag_real_sum, imag_real_carry} = product_q;

  // Combine into one complex product. The carry-save halves wrap, but their sum is exact modulo 2^21 and fits in 21 bits.
  assign combined_real = real_real_sum + real_real_carry - imag_imag_sum - imag_imag_carry;
  assign combined_imag = real_imag_sum + real_imag_carry + imag_real_sum + imag_real_carry;

  gated_register #(
    .WIDTH (42)
  ) combined (
    .clk     (clk),
    .enable  (combine_valid & ~stall_q),
    .scan_en (scan_en),
    .d       ({combined_real, combined_imag}),
    .q       (combined_q)
  );

  assign {combined_real_q, combined_imag_q} = combined_q;

  // Accumulate over the frame
  assign sum_real_d = accumulate_first ? 27'(combined_real_q) : accumulator_real_q + 27'(combined_real_q);
  assign sum_imag_d = accumulate_first ? 27'(combined_imag_q) : accumulator_imag_q + 27'(combined_imag_q);

  gated_register #(
    .WIDTH (54)
  ) accumulator (
    .clk     (clk),
    .enable  (accumulate_valid & ~stall_q),
    .scan_en (scan_en),
    .d       ({sum_real_d, sum_imag_d}),
    .q       (accumulator_q)
  );

  assign {accumulator_real_q, accumulator_imag_q} = accumulator_q;
  assign sum_real = accumulator_real_q;
  assign sum_imag = accumulator_imag_q;

endmodule
