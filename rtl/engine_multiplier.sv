module engine_multiplier (
  input  logic               clk,
  input  logic signed [31:0] a_re,
  input  logic signed [31:0] a_im,
  input  logic signed [32:0] a_sum,
  input  logic               a_carry,
  input  logic signed [15:0] b_re,
  input  logic signed [16:0] b_x,
  input  logic signed [16:0] b_y,
  input  logic               conjugate,
  input  logic               negate,
  input  logic               round,
  output logic [51:0]        re_sum,
  output logic [51:0]        re_carry,
  output logic [51:0]        im_sum,
  output logic [51:0]        im_carry
);

  // with k = (a_sum + a_carry 2^17) * b_re (+ 2^12), re = k - a_im * b_y and
  // im = k - a_re * b_x, or im = -k + a_re * b_x for a conjugated result, each as two
  // carry-save rows modulo 2^52; negate is !conjugate, from a register of its own
  logic [51:0]  shared_sum;
  logic [51:0]  shared_carry;
  logic [51:0]  re_product_sum;
  logic [51:0]  re_product_carry;
  logic [51:0]  im_product_sum;
  logic [51:0]  im_product_carry;
  logic [51:0]  shared_sign;

  engine_product_tree #(
    .A_WIDTH  (33),
    .B_WIDTH  (16),
    .PRODUCTS (1),
    .WIDTH    (52),
    .ADDENDS  (1)
  ) u_shared_tree (
    .a      (a_sum),
    .b      (b_re),
    .negate (1'b0),
    .addend (a_carry ? 52'(b_re) << 17 : 52'd0),
    .low    (round ? 14'd4096 : 14'd0),
    .sum    (shared_sum),
    .carry  (shared_carry)
  );

  engine_product_tree #(
    .A_WIDTH  (32),
    .B_WIDTH  (17),
    .PRODUCTS (1),
    .WIDTH    (52),
    .ADDENDS  (0)
  ) u_re_tree (
    .a      (a_im),
    .b      (b_y),
    .negate (1'b1),
    .addend ('0),
    .low    (16'd0),
    .sum    (re_product_sum),
    .carry  (re_product_carry)
  );

  // -k = ~sum + ~carry + 2, the 2 taken in the low bits of the tree
  engine_product_tree #(
    .A_WIDTH  (32),
    .B_WIDTH  (17),
    .PRODUCTS (1),
    .WIDTH    (52),
    .ADDENDS  (0)
  ) u_im_tree (
    .a      (a_re),
    .b      (b_x),
    .negate (negate),
    .addend ('0),
    .low    (negate ? 16'd0 : 16'd2),
    .sum    (im_product_sum),
    .carry  (im_product_carry)
  );

  function automatic logic [103:0] compress4(input logic [51:0] a, input logic [51:0] b, input logic [51:0] c,
                                             input logic [51:0] d);
    logic [51:0] first_sum;
    logic [51:0] first_majority;
    logic [51:0] first_carry;
    logic [51:0] second_majority;
    first_sum = a ^ b ^ c;
    first_majority = (a & b) | (a & c) | (b & c);
    first_carry = {first_majority[50:0], 1'b0};
    second_majority = (first_sum & first_carry) | (first_sum & d) | (first_carry & d);
    return {first_sum ^ first_carry ^ d, second_majority[50:0], 1'b0};
  endfunction

  assign shared_sign = {52{conjugate}};

  always_ff @(posedge clk) begin
    {re_sum, re_carry} <= compress4(re_product_sum, re_product_carry, shared_sum, shared_carry);
    {im_sum, im_carry} <= compress4(im_product_sum, im_product_carry, shared_sum ^ shared_sign, shared_carry ^ shared_sign);
  end

endmodule
