module engine_term (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable_load,
  input  logic               enable_value,
  input  logic [1:0]         load_sel,

  // den = s + den_initial, accumulated in the tree registers; complete while s_last is high,
  // and results valid with s_ready
  input  logic               s_last,
  input  logic               s_ready,
  input  logic [5:0]         b,
  input  logic [1:0]         kind,
  input  logic               ctx,
  input  logic [40:0]        k_value,
  input  logic               guarded,

  // products of s, taken into the tree while no t component is in it
  input  logic               s_start,
  input  logic               s_start_next,
  input  logic               s_product_valid_next,
  input  logic [35:0]        s_product_q,
  input  logic [15:0]        s_product_v,

  // q_r read ports, one for any row and one for rows 0 and 1
  output logic [2:0]         read_index,
  input  logic signed [35:0] read_q_re,
  input  logic signed [35:0] read_q_im,
  output logic               early_row,
  input  logic signed [35:0] early_q_re,
  input  logic signed [35:0] early_q_im,

  // decision, two cycles after s_ready
  output logic               decided,
  output logic [1:0]         term_kind,
  output logic               term_ctx,
  output logic               forms,
  output logic               guard_hit,

  // pending-term writes
  output logic               u_we,
  output logic [2:0]         u_we_index,
  output logic [31:0]        u_data,
  output logic               t_we,
  output logic [2:0]         t_we_index,
  output logic [63:0]        t_data,

  // term complete, a cycle after finishing; the gain stays valid until the next pass reaches
  // tick 8
  output logic               finishing,
  output logic               done,
  output logic               weights,
  output logic               weight_zero,
  output logic [18:0]        rs,
  output logic [6:0]         shy
);

  // own copy of CTRL.ENABLE
  // It is loaded together with the register port's flop and equals it in every cycle. The
  // copy keeps the enable's fan-out inside this unit, across the block from the register port.
  logic enable;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (enable_load) begin
      enable <= enable_value;
    end
  end

  localparam logic [1:0] KIND_BUILD = 2'd0;
  localparam logic [1:0] KIND_WEIGHTS = 2'd1;
  localparam logic [1:0] KIND_DOWNDATE = 2'd2;
  localparam logic [1:0] KIND_CORRECTION = 2'd3;

  // denominator; a weights pass takes s itself
  logic [56:0] k_wide;
  logic [56:0] build_term;
  logic [56:0] den_initial;
  logic        den_carry;

  assign k_wide = {16'd0, k_value};
  assign build_term = 57'd1 << (7'd42 + {4'd0, load_sel, 1'b0});

  always_comb begin
    case (kind)
      KIND_BUILD: begin
        den_initial = build_term;
      end
      KIND_DOWNDATE: begin
        den_initial = ~k_wide;
      end
      KIND_CORRECTION: begin
        den_initial = k_wide;
      end
      default: begin
        den_initial = 57'd0;
      end
    endcase
  end

  assign den_carry = kind == KIND_DOWNDATE;

  function automatic logic [113:0] compress3_57(input logic [56:0] a, input logic [56:0] b, input logic [56:0] c);
    logic [56:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[55:0], 1'b0};
  endfunction

  // a sum of two rows in four parts, the upper three for both carries in; the parts are joined
  // by carry selection in the next cycle
  function automatic logic [105:0] split_sum(input logic [57:0] x, input logic [57:0] y);
    logic [15:0] low;
    logic [15:0] lower0;
    logic [15:0] lower1;
    logic [15:0] upper0;
    logic [15:0] upper1;
    logic [12:0] high0;
    logic [12:0] high1;
    low = {1'b0, x[14:0]} + {1'b0, y[14:0]};
    lower0 = {1'b0, x[29:15]} + {1'b0, y[29:15]};
    lower1 = {1'b0, x[29:15]} + {1'b0, y[29:15]} + 16'd1;
    upper0 = {1'b0, x[44:30]} + {1'b0, y[44:30]};
    upper1 = {1'b0, x[44:30]} + {1'b0, y[44:30]} + 16'd1;
    high0 = x[57:45] + y[57:45];
    high1 = x[57:45] + y[57:45] + 13'd1;
    return {high1, high0, upper1, upper0, lower1, lower0, low};
  endfunction

  function automatic logic [57:0] join_sum(input logic [105:0] parts);
    logic [15:0] lower;
    logic [15:0] upper;
    lower = parts[15] ? parts[47:32] : parts[31:16];
    upper = lower[15] ? parts[79:64] : parts[63:48];
    return {upper[15] ? parts[105:93] : parts[92:80], upper[14:0], lower[14:0], parts[14:0]};
  endfunction

  // den = t1_sum + t1_carry and -den = ~t1_sum + ~t1_carry + 2. The 2 goes in through a
  // compressor, because as a carry into the low part it would be lost when both rows end in
  // 15 zero bits. A downdate is guarded when K - s <= K >> 10, that is when
  // s - K + (K >> 10) >= 0.
  logic [57:0]   t1_sum;
  logic [57:0]   t1_carry;
  logic [56:0]   negated_x;
  logic [56:0]   negated_y;
  logic [56:0]   guard_x;
  logic [56:0]   guard_y;
  logic [105:0]  den_parts;
  logic [105:0]  negated_parts;
  logic [105:0]  guard_parts;

  assign {negated_x, negated_y} = compress3_57(~t1_sum[56:0], ~t1_carry[56:0], 57'd2);
  assign {guard_x, guard_y} = compress3_57(t1_sum[56:0], t1_carry[56:0], 57'(k_value[40:10]));

  always_ff @(posedge clk) begin
    if (s_last) begin
      den_parts <= split_sum(t1_sum, t1_carry);
      negated_parts <= split_sum({1'b0, negated_x}, {1'b0, negated_y});
      guard_parts <= split_sum({1'b0, guard_x}, {1'b0, guard_y});
    end
  end

  logic [57:0] den;
  logic [57:0] den_negated;
  logic [57:0] guard_sum;

  // bit 57 of each joined sum is not used
  assign den = join_sum(den_parts);
  assign den_negated = join_sum(negated_parts);
  assign guard_sum = join_sum(guard_parts);

  logic [55:0] magnitude;
  logic        negative;
  logic        positive_s;
  logic        is_weights;
  logic [5:0]  b_term;

  // the decision waits for tick 1, where den = 0 shows as bitlen(|den|) = 0; a weights pass has
  // den = s
  logic might_form;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      might_form <= 1'b0;
      guard_hit <= 1'b0;
      term_kind <= KIND_BUILD;
      term_ctx <= 1'b0;
      is_weights <= 1'b0;
      positive_s <= 1'b0;
    end else if (s_ready && enable) begin
      guard_hit <= kind == KIND_DOWNDATE && !guard_sum[56];
      might_form <= kind != KIND_WEIGHTS
                 && !(kind == KIND_DOWNDATE && !guard_sum[56])
                 && b != 6'd0;
      term_kind <= kind;
      term_ctx <= ctx;
      is_weights <= kind == KIND_WEIGHTS;
      positive_s <= !den[56] && den[56:0] != 57'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_ready) begin
      magnitude <= den[56] ? den_negated[55:0] : den[55:0];
      negative <= den[56];
      b_term <= b;
    end
  end

  // tail schedule, counted from s_ready
  logic [4:0] tick;
  logic       running;
  logic       u_step;
  logic       t_step;
  logic [2:0] u_index;
  logic [3:0] t_component;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tick <= '0;
    end else if (!enable) begin
      running <= 1'b0;
      tick <= '0;
    end else if (s_ready) begin
      running <= 1'b1;
      tick <= 5'd1;
    end else if (running) begin
      tick <= tick + 5'd1;
      if (tick == 5'd26) begin
        running <= 1'b0;
      end
    end
  end

  // indices of u and t, registered because they select wide multiplexers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_index <= '0;
      t_component <= '0;
    end else if (s_ready) begin
      u_index <= '0;
      t_component <= '0;
    end else begin
      if (u_step) begin
        u_index <= u_index + 3'd1;
      end
      if (t_step) begin
        t_component <= t_component + 4'd1;
      end
    end
  end

  // normalisation: c = bitlen(|den|), m = its top 17 bits
  // The leading zeros are found in halving steps that also shift the value, because a priority
  // loop maps to one long chain.
  logic [5:0]  length;
  logic [5:0]  zeros;
  logic [63:0] normalized;
  logic [16:0] m;
  logic [5:0]  c;
  logic [6:0]  t_amount;

  always_comb begin
    normalized = {magnitude, 8'd0};
    zeros[5] = normalized[63:32] == '0;
    normalized = zeros[5] ? normalized << 32 : normalized;
    zeros[4] = normalized[63:48] == '0;
    normalized = zeros[4] ? normalized << 16 : normalized;
    zeros[3] = normalized[63:56] == '0;
    normalized = zeros[3] ? normalized << 8 : normalized;
    zeros[2] = normalized[63:60] == '0;
    normalized = zeros[2] ? normalized << 4 : normalized;
    zeros[1] = normalized[63:62] == '0;
    normalized = zeros[1] ? normalized << 2 : normalized;
    zeros[0] = !normalized[63];
    normalized = zeros[0] ? normalized << 1 : normalized;
  end

  assign length = normalized[63] ? 6'd56 - zeros : 6'd0;

  // t uses rnd(., k) with k = c + 5 - b; below -15 every nonzero product saturates and above 56
  // it rounds to 0, so k is clamped to that range
  logic signed [7:0] t_shift;
  logic signed [7:0] t_clamped;
  logic [57:0]       round_constant;

  assign t_shift = signed'({2'b00, c}) + 8'sd5 - signed'({2'b00, b_term});

  always_comb begin
    if (t_shift < -8'sd15) begin
      t_clamped = -8'sd15;
    end else if (t_shift > 8'sd56) begin
      t_clamped = 8'sd56;
    end else begin
      t_clamped = t_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      forms <= 1'b0;
    end else begin
      decided <= running && tick == 5'd1 && enable;
      if (running && tick == 5'd1) begin
        forms <= might_form && length != 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick == 5'd1) begin
      m <= normalized[63:47];
      c <= length;
    end
    if (tick == 5'd2) begin
      t_amount <= 7'(t_clamped + 8'sd15);
      round_constant <= (t_clamped > 8'sd0) ? 58'd1 << 6'(t_clamped - 8'sd1) : 58'd0;
    end
  end

  // reciprocal r = div(2^34, m), over ticks 2 to 7
  logic [18:0] r;

  engine_divider u_divider (
    .clk   (clk),
    .first (running && tick == 5'd2),
    .run   (running && tick >= 5'd2 && tick <= 5'd7),
    .m     (m),
    .r     (r)
  );

  // weights gain
  logic signed [7:0] gain_shift;

  assign gain_shift = signed'({2'b00, c}) + 8'sd19 - signed'({2'b00, b_term});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs <= '0;
      shy <= '0;
    end else if (tick == 5'd8) begin
      rs <= positive_s ? r : 19'd0;
      shy <= positive_s ? gain_shift[6:0] : 7'd0;
    end
  end

  // u(j) = sat(rnd(q(j), b - 15), 16), one element per cycle from tick 1
  logic signed [51:0] u_wide_re;
  logic signed [51:0] u_wide_im;
  logic signed [16:0] u_scaled_re;
  logic signed [16:0] u_scaled_im;
  logic               u_valid;
  logic [2:0]         u_valid_index;

  assign u_step = running && tick >= 5'd1 && tick <= 5'd8;
  assign u_wide_re = (52'(read_q_re) <<< 16) >>> b_term;
  assign u_wide_im = (52'(read_q_im) <<< 16) >>> b_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= u_step && enable;
    end
  end

  always_ff @(posedge clk) begin
    u_scaled_re <= u_wide_re[16:0];
    u_scaled_im <= u_wide_im[16:0];
    u_valid_index <= u_index;
  end

  // |y| < 2^16, so only +2^15 can leave the range
  function automatic logic [15:0] round_half16(input logic signed [16:0] value);
    logic [17:0] rounded;
    rounded = 18'(value) + 18'd1;
    if (!rounded[17] && rounded[16]) begin
      return 16'h7fff;
    end
    return rounded[16:1];
  endfunction

  assign u_we = u_valid;
  assign u_we_index = u_valid_index;
  assign u_data = {round_half16(u_scaled_re), round_half16(u_scaled_im)};

  // t(i) = sat(rnd(sign(den) q(i) r, c + 5 - b), 32), one component per cycle; a component is
  // read at tick 6 + n, negated, multiplied once r is ready at tick 8, summed, then shifted
  logic signed [35:0] t_raw;
  logic               raw_valid;
  logic [3:0]         raw_component;
  logic               t0_valid;
  logic [3:0]         t0_component;

  assign t_step = running && tick >= 5'd6 && tick <= 5'd21;
  // u has the read port up to tick 8, so the components of t read before then, which are those of
  // rows 0 and 1, come from the port for those rows
  logic               u_phase;
  logic signed [35:0] t_q_re;
  logic signed [35:0] t_q_im;

  // the row select of the read port starts at a register, loaded from the next indices
  logic [4:0] tick_next;
  logic [2:0] u_index_next;
  logic [3:0] t_component_next;

  always_comb begin
    tick_next = tick;
    if (!enable) begin
      tick_next = 5'd0;
    end else if (s_ready) begin
      tick_next = 5'd1;
    end else if (running) begin
      tick_next = tick + 5'd1;
    end
  end

  assign u_index_next = s_ready ? 3'd0 : u_index + 3'(u_step);
  assign t_component_next = s_ready ? 4'd0 : t_component + 4'(t_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_phase <= 1'b1;
      read_index <= '0;
    end else begin
      u_phase <= tick_next <= 5'd8;
      read_index <= (tick_next <= 5'd8) ? u_index_next : t_component_next[3:1];
    end
  end

  assign early_row = t_component[1];
  assign t_q_re = u_phase ? early_q_re : read_q_re;
  assign t_q_im = u_phase ? early_q_im : read_q_im;

  always_ff @(posedge clk) begin
    t_raw <= t_component[0] ? t_q_im : t_q_re;
    raw_component <= t_component;
    t0_component <= raw_component;
  end

  // z = t q r + 2^(k-1), the rounding constant joining the product tree
  logic signed [35:0] t0_operand;
  logic [35:0]        tree_a;
  logic [19:0]        tree_b;
  logic               tree_negate;
  logic [115:0]       tree_addend;
  logic [57:0]        z_sum;
  logic [57:0]        z_carry;
  logic               t1_valid;
  logic [3:0]         t1_component;
  logic [105:0]       z_parts;
  logic               t2_valid;
  logic [3:0]         t2_component;

  // the tree also forms the products of s and keeps their sum in its output registers, loaded
  // with den_initial the cycle before the first product; between products it adds nothing. Those
  // of the next pass start 18 cycles after its go, so at least 8 cycles after the last t
  // component has left the tree at tick 23.
  logic        accumulating;
  logic [57:0] held_sum;
  logic [57:0] held_carry;

  logic accumulating_next;

  always_comb begin
    accumulating_next = accumulating;
    if (s_start) begin
      accumulating_next = 1'b1;
    end else if (s_last || !enable) begin
      accumulating_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
    end else begin
      accumulating <= accumulating_next;
    end
  end

  // operand and addend selects of the tree, one-hot, decoded a cycle ahead
  // Each group of the tree's inputs has its own registers, which are kept, so that no decode
  // and no buffer tree sits in front of the partial products.
  logic a_from_product;
  logic a_from_operand;
  logic b_from_product;
  logic negate_operand;
  logic held_initial;
  logic held_accumulated;
  logic held_round;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_from_product <= 1'b0;
      a_from_operand <= 1'b1;
      b_from_product <= 1'b0;
      negate_operand <= 1'b1;
      held_initial <= 1'b0;
      held_accumulated <= 1'b0;
      held_round <= 1'b1;
    end else begin
      a_from_product <= s_product_valid_next;
      a_from_operand <= !s_product_valid_next && !accumulating_next && !s_start_next;
      b_from_product <= s_product_valid_next;
      negate_operand <= !s_product_valid_next && !accumulating_next && !s_start_next;
      held_initial <= s_start_next;
      held_accumulated <= !s_start_next && accumulating_next;
      held_round <= !s_start_next && !accumulating_next;
    end
  end

  assign held_sum = ({58{held_initial}} & 58'(den_initial)) | ({58{held_accumulated}} & t1_sum)
                  | ({58{held_round}} & round_constant);
  assign held_carry = ({58{held_initial}} & 58'(den_carry)) | ({58{held_accumulated}} & t1_carry);
  assign tree_a = ({36{a_from_product}} & s_product_q) | ({36{a_from_operand}} & t0_operand);
  assign tree_b = b_from_product ? 20'(signed'(s_product_v)) : {1'b0, r};
  assign tree_negate = negate_operand && negative;
  assign tree_addend = {held_carry, held_sum};

  engine_product_tree #(
    .A_WIDTH  (36),
    .B_WIDTH  (20),
    .PRODUCTS (1),
    .WIDTH    (58),
    .ADDENDS  (2)
  ) u_tree (
    .a      (tree_a),
    .b      (tree_b),
    .negate (tree_negate),
    .addend (tree_addend),
    .low    ('0),
    .sum    (z_sum),
    .carry  (z_carry)
  );

  always_ff @(posedge clk) begin
    t0_operand <= t_raw;
    t1_sum <= z_sum;
    t1_carry <= z_carry;
    t1_component <= t0_component;
    z_parts <= split_sum(t1_sum, t1_carry);
    t2_component <= t1_component;
  end

  // shift by k, to the left for k <= 0, then saturate in the next cycle
  logic signed [57:0] z;
  logic signed [72:0] shifted;
  logic [31:0]        t3_low;
  logic               t3_overflow;
  logic               t3_negative;
  logic               t3_valid;
  logic [3:0]         t3_component;
  logic signed [31:0] t_value;
  logic signed [31:0] t_hold;

  assign z = signed'(join_sum(z_parts));
  assign shifted = (73'(z) <<< 15) >>> t_amount;

  always_ff @(posedge clk) begin
    t3_low <= shifted[31:0];
    t3_overflow <= !(shifted[72:31] == '0 || shifted[72:31] == '1);
    t3_negative <= shifted[72];
    t3_component <= t2_component;
  end

  always_comb begin
    if (!t3_overflow) begin
      t_value = t3_low;
    end else begin
      t_value = t3_negative ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      raw_valid <= t_step && enable;
      t0_valid <= raw_valid && enable;
      t1_valid <= t0_valid && enable;
      t2_valid <= t1_valid && enable;
      t3_valid <= t2_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    if (t3_valid && !t3_component[0]) begin
      t_hold <= t_value;
    end
  end

  assign t_we = t3_valid && t3_component[0] && forms;
  assign t_we_index = t3_component[3:1];
  assign t_data = {t_hold, t_value};

  // t(0) is written at tick 12, so the next pass may fetch it from tick 13
  assign finishing = running && tick == 5'd12 && enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
    end
  end

  assign weights = is_weights;
  assign weight_zero = is_weights && !positive_s;

endmodule
