module beamformer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable,

  input  logic         weights_valid,
  input  logic [255:0] weights_vec,
  input  logic [18:0]  weights_rs,
  input  logic [6:0]   weights_shift,

  input  logic         snapshot_valid,
  input  logic [7:0]   snapshot_index,
  input  logic [191:0] snapshot_data,
  input  logic [1:0]   slot_user,

  output logic [12:0]  y_i,
  output logic [12:0]  y_q,
  input  logic [1:0]   decision_i,
  input  logic [1:0]   decision_q,

  output logic         sym_valid,
  output logic [39:0]  sym_data
);

  localparam int STAGES = 22;
  localparam int TAG_MOVE = 7;
  localparam int ACC_FIRST = 2;
  localparam int ACC_LAST = 9;
  localparam int GAIN_LOAD = 10;
  localparam int GAIN_FIRST = 11;
  localparam int GAIN_Q_FIRST = 15;
  localparam int SUM_I_FIRST = 11;
  localparam int SUM_I_LAST = 14;
  localparam int SUM_Q_FIRST = 15;
  localparam int SUM_Q_LAST = 18;
  localparam int OUTPUT_TAG = 15;
  localparam int I_DONE = 17;
  localparam int Q_DONE = 21;

  logic               weights_gclk;
  logic               snapshot_gclk;
  logic [255:0]       weight;
  logic [18:0]        rs;
  logic signed [6:0]  shy;

  logic [STAGES-1:0]  stage;
  logic [2:0]         element_x;
  logic [2:0]         element_weight;
  logic [191:0]       x;
  logic [23:0]        x_element;
  logic [9:0]         mac_tag;
  logic [9:0]         gain_tag;
  logic [9:0]         output_tag;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [16:0] operand_ab;
  logic signed [11:0] operand_c;
  logic signed [12:0] operand_dc;
  logic signed [12:0] operand_cd;
  logic [31:0]        k1_sum_next;
  logic [31:0]        k1_carry_next;
  logic [31:0]        k2_sum_next;
  logic [31:0]        k2_carry_next;
  logic [31:0]        k3_sum_next;
  logic [31:0]        k3_carry_next;
  logic [31:0]        k1_sum;
  logic [31:0]        k1_carry;
  logic [31:0]        k2_sum;
  logic [31:0]        k2_carry;
  logic [31:0]        k3_sum;
  logic [31:0]        k3_carry;
  logic [31:0]        save_i [3];
  logic [31:0]        carry_i [3];
  logic [31:0]        save_q [3];
  logic [31:0]        carry_q [3];
  logic [31:0]        acc_sum_i;
  logic [31:0]        acc_carry_i;
  logic [31:0]        acc_sum_q;
  logic [31:0]        acc_carry_q;
  logic [31:0]        acc_base_sum_i;
  logic [31:0]        acc_base_carry_i;
  logic [31:0]        acc_base_sum_q;
  logic [31:0]        acc_base_carry_q;

  logic signed [31:0] gain_i;
  logic signed [31:0] gain_q;
  logic [1:0]         chunk;
  logic [1:0]         chunk_next;
  logic [4:0]         gain_factor;
  logic [50:0]        rounding_term;
  logic [50:0]        piece_sum;
  logic [50:0]        piece_carry;
  logic [50:0]        sum_base_save;
  logic [50:0]        sum_base_carry;
  logic [50:0]        merge_save;
  logic [50:0]        merge_carry;
  logic [50:0]        sum_save;
  logic [50:0]        sum_carry;
  logic [50:0]        sum_save_next;
  logic [50:0]        sum_carry_next;
  logic [25:0]        low_sum;
  logic               low_carry;
  logic [24:0]        high_save;
  logic [24:0]        high_carry;
  logic               rounding;
  logic [5:0]         rounding_position;
  logic signed [50:0] sum;
  logic [12:0]        y_next;
  logic [6:0]         left;
  logic [50:0]        differs;
  logic [5:0]         fit_shift;
  logic               fits;
  logic [12:0]        y_wrapped;
  logic [12:0]        y_i_hold;
  logic               y_valid;

  // weights, reloaded once per slot
  clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (weights_valid),
    .test_enable (test_enable),
    .gclk        (weights_gclk)
  );

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [101:0] compress_sum(input logic [50:0] a, input logic [50:0] b,
                                                input logic [50:0] c);
    logic [49:0] majority;
    majority = (a[49:0] & b[49:0]) | (a[49:0] & c[49:0]) | (b[49:0] & c[49:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  always_ff @(posedge weights_gclk) begin
    weight <= weights_vec;
    rs <= weights_rs;
    shy <= weights_shift;
    rounding <= $signed(weights_shift) > 7'sd0 && $signed(weights_shift) < 7'sd51;
    rounding_position <= 6'($signed(weights_shift) - 7'sd1);
  end

  // stage k runs in the (k+1)-th cycle after the snapshot word arrives; clearing the
  // enable empties the stages, so no symbol from before it can leave after a quick re-enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      chunk <= '0;
    end else begin
      stage <= enable ? {stage[STAGES-2:0], snapshot_valid} : '0;
      chunk <= chunk_next;
    end
  end

  // element index, one copy for the word select and one for the weights
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_x <= '0;
      element_weight <= '0;
    end else if (snapshot_valid) begin
      element_x <= '0;
      element_weight <= '0;
    end else begin
      element_x <= element_x + 3'd1;
      element_weight <= element_weight + 3'd1;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_valid),
    .test_enable (test_enable),
    .gclk        (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    x <= snapshot_data;
    mac_tag <= {slot_user, snapshot_index};
  end

  // operands, one element per cycle from the registered word
  assign x_element = x[24*element_x +: 24];
  assign weight_i = weight[32*element_weight+16 +: 16];
  assign weight_q = weight[32*element_weight +: 16];
  assign x_i = x_element[23:12];
  assign x_q = x_element[11:0];

  // conj(w) x with three products: with w = a + jb and x = c + jd,
  // k1 = c (a - b), k2 = a (d - c), k3 = b (c + d), re = k1 + k3, im = k1 + k2
  always_ff @(posedge clk) begin
    operand_a <= weight_i;
    operand_b <= weight_q;
    operand_ab <= 17'(weight_i) - 17'(weight_q);
    operand_c <= x_i;
    operand_dc <= 13'(x_q) - 13'(x_i);
    operand_cd <= 13'(x_i) + 13'(x_q);
  end

  // products as carry-save rows
  engine_product_tree #(
    .A_WIDTH  (17),
    .B_WIDTH  (12),
    .PRODUCTS (1),
    .WIDTH    (32)
  ) u_k1_tree (
    .a      (operand_ab),
    .b      (operand_c),
    .negate (1'b0),
    .addend ('0),
    .low    ('0),
    .sum    (k1_sum_next),
    .carry  (k1_carry_next)
  );

  engine_product_tree #(
    .A_WIDTH  (16),
    .B_WIDTH  (13),
    .PRODUCTS (1),
    .WIDTH    (32)
  ) u_k2_tree (
    .a      (operand_a),
    .b      (operand_dc),
    .negate (1'b0),
    .addend ('0),
    .low    ('0),
    .sum    (k2_sum_next),
    .carry  (k2_carry_next)
  );

  engine_product_tree #(
    .A_WIDTH  (16),
    .B_WIDTH  (13),
    .PRODUCTS (1),
    .WIDTH    (32)
  ) u_k3_tree (
    .a      (operand_b),
    .b      (operand_cd),
    .negate (1'b0),
    .addend ('0),
    .low    ('0),
    .sum    (k3_sum_next),
    .carry  (k3_carry_next)
  );

  always_ff @(posedge clk) begin
    k1_sum <= k1_sum_next;
    k1_carry <= k1_carry_next;
    k2_sum <= k2_sum_next;
    k2_carry <= k2_carry_next;
    k3_sum <= k3_sum_next;
    k3_carry <= k3_carry_next;
  end

  // accumulate in carry-save form
  assign acc_base_sum_i = stage[ACC_FIRST] ? '0 : acc_sum_i;
  assign acc_base_carry_i = stage[ACC_FIRST] ? '0 : acc_carry_i;
  assign acc_base_sum_q = stage[ACC_FIRST] ? '0 : acc_sum_q;
  assign acc_base_carry_q = stage[ACC_FIRST] ? '0 : acc_carry_q;

  always_comb begin
    {carry_i[0], save_i[0]} = compress(acc_base_sum_i, acc_base_carry_i, k1_sum);
    {carry_i[1], save_i[1]} = compress(k1_carry, k3_sum, k3_carry);
    {carry_i[2], save_i[2]} = compress(save_i[0], carry_i[0], save_i[1]);
    {carry_q[0], save_q[0]} = compress(acc_base_sum_q, acc_base_carry_q, k1_sum);
    {carry_q[1], save_q[1]} = compress(k1_carry, k2_sum, k2_carry);
    {carry_q[2], save_q[2]} = compress(save_q[0], carry_q[0], save_q[1]);
  end

  always_ff @(posedge clk) begin
    {acc_carry_i, acc_sum_i} <= compress(save_i[2], carry_i[2], carry_i[1]);
    {acc_carry_q, acc_sum_q} <= compress(save_q[2], carry_q[2], carry_q[1]);
  end

  // the one carry-propagate add of the accumulation, then Q waits while I takes the gain
  always_ff @(posedge clk) begin
    if (stage[GAIN_LOAD]) begin
      gain_i <= acc_sum_i + acc_carry_i;
      gain_q <= acc_sum_q + acc_carry_q;
    end else if (stage[GAIN_Q_FIRST - 1]) begin
      gain_i <= gain_q;
    end
  end

  // gain, acc * rs in five-bit pieces of rs from the top, I then Q, one 32 x 6 product per cycle
  assign chunk_next = stage[GAIN_FIRST - 1] ? 2'd0 : chunk + 2'd1;

  always_ff @(posedge clk) begin
    case (chunk_next)
      2'd0: gain_factor <= {1'b0, rs[18:15]};
      2'd1: gain_factor <= rs[14:10];
      2'd2: gain_factor <= rs[9:5];
      default: gain_factor <= rs[4:0];
    endcase
  end

  // the rounding bit, only for a right shift, joins the last piece
  assign rounding_term = rounding && (stage[SUM_I_LAST] || stage[SUM_Q_LAST]) ? 51'd1 << rounding_position : '0;

  engine_product_tree #(
    .A_WIDTH  (32),
    .B_WIDTH  (6),
    .PRODUCTS (1),
    .WIDTH    (51)
  ) u_gain_tree (
    .a      (gain_i),
    .b      ({1'b0, gain_factor}),
    .negate (1'b0),
    .addend (rounding_term),
    .low    ('0),
    .sum    (piece_sum),
    .carry  (piece_carry)
  );

  // the sum stays in carry-save form across the pieces
  assign sum_base_save = stage[SUM_I_FIRST] || stage[SUM_Q_FIRST] ? '0 : sum_save << 5;
  assign sum_base_carry = stage[SUM_I_FIRST] || stage[SUM_Q_FIRST] ? '0 : sum_carry << 5;
  assign {merge_carry, merge_save} = compress_sum(piece_sum, piece_carry, sum_base_save);
  assign {sum_carry_next, sum_save_next} = compress_sum(merge_save, merge_carry, sum_base_carry);

  always_ff @(posedge clk) begin
    sum_save <= sum_save_next;
    sum_carry <= sum_carry_next;
  end

  // final add over two stages, low half first
  always_ff @(posedge clk) begin
    {low_carry, low_sum} <= 27'(sum_save[25:0]) + 27'(sum_carry[25:0]);
    high_save <= sum_save[50:26];
    high_carry <= sum_carry[50:26];
    sum <= {high_save + high_carry + 25'(low_carry), low_sum};
  end

  // the result fits when the sum bits above it all equal the sign; a negative shy
  // shifts left, so fewer sum bits fit, and from -13 on only a zero sum fits
  always_comb begin
    left = 7'(-shy);
    differs = sum ^ {51{sum[50]}};
    fit_shift = 6'(shy + 7'sd12);
    if (shy < -7'sd12) begin
      fits = sum == '0;
    end else begin
      fits = (differs & ({51{1'b1}} << fit_shift)) == '0;
    end
    if (shy >= 7'sd0) begin
      y_wrapped = 13'(sum >>> 6'(shy));
    end else begin
      y_wrapped = sum[12:0] << left;
    end
    if (shy > 7'sd50) begin
      y_next = '0;
    end else if (!fits) begin
      y_next = sum[50] ? 13'h1000 : 13'h0FFF;
    end else begin
      y_next = y_wrapped;
    end
  end

  always_ff @(posedge clk) begin
    // the tag follows the symbol through two stages, since three symbols are in flight
    if (stage[TAG_MOVE]) begin
      gain_tag <= mac_tag;
    end
    if (stage[OUTPUT_TAG]) begin
      output_tag <= gain_tag;
    end

    if (stage[I_DONE]) begin
      y_i_hold <= y_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_valid <= stage[Q_DONE] && enable;
      if (stage[Q_DONE]) begin
        y_i <= y_i_hold;
        y_q <= y_next;
      end
    end
  end

  // symbol word, with the canceller's decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= '0;
    end else begin
      sym_valid <= y_valid && enable;
      if (y_valid) begin
        sym_data <= {output_tag, decision_i, decision_q, y_i, y_q};
      end
    end
  end

endmodule
