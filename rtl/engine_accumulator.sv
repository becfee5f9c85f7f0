module engine_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               enable_load,
  input  logic               enable_value,
  input  logic               go,
  input  logic [7:0][31:0]   v,

  // products of lane 0 and lane 1, with the targets of the ops now in the issue stage
  input  logic               lane0_issue_valid,
  input  logic [7:0]         lane0_issue_target,
  input  logic               lane1_issue_valid,
  input  logic [7:0]         lane1_issue_target,
  input  logic               lane0_valid,
  input  logic [7:0]         lane0_target,
  input  logic [51:0]        lane0_re_sum,
  input  logic [51:0]        lane0_re_carry,
  input  logic [51:0]        lane0_im_sum,
  input  logic [51:0]        lane0_im_carry,
  input  logic [3:0]         lane0_pending,
  input  logic               lane1_valid,
  input  logic [7:0]         lane1_target,
  input  logic [51:0]        lane1_re_sum,
  input  logic [51:0]        lane1_re_carry,
  input  logic [51:0]        lane1_im_sum,
  input  logic [51:0]        lane1_im_carry,
  input  logic [3:0]         lane1_pending,

  // the last product of s is in the term's tree registers while s_last is high; block
  // exponent valid with s_ready
  output logic               s_last,
  output logic               s_ready,
  output logic [5:0]         b,

  // products of s, formed and summed in the shared tree of the term, which takes the initial
  // term while s_start is high, the cycle before the first product; the _next outputs give
  // s_start and the product's valid flag a cycle ahead
  output logic               s_start,
  output logic               s_start_next,
  output logic               product_valid_next,
  output logic [35:0]        product_q,
  output logic [15:0]        product_v,

  // read ports for the normalisation of u and the pending term
  input  logic [2:0]         read_index,
  output logic signed [35:0] read_q_re,
  output logic signed [35:0] read_q_im,
  input  logic               early_row,
  output logic signed [35:0] early_q_re,
  output logic signed [35:0] early_q_im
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

  // accumulators, each row as a sum row and a carry into each of its upper three blocks of 13
  // bits; a finalized row keeps q_r in the sum row with no carries until the next pass adds to it
  logic [51:0] qs_re [8];
  logic [2:0]  qc_re [8];
  logic [51:0] qs_im [8];
  logic [2:0]  qc_im [8];
  logic [7:0]  fresh;

  function automatic logic [103:0] compress3(input logic [51:0] a, input logic [51:0] b, input logic [51:0] c);
    logic [51:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[50:0], 1'b0};
  endfunction

  // x + y + the block carries, each block a short carry-propagate sum whose carry out is kept
  function automatic logic [54:0] block_add(input logic [103:0] rows, input logic [2:0] carry);
    logic [51:0] x;
    logic [51:0] y;
    logic [13:0] block0;
    logic [13:0] block1;
    logic [13:0] block2;
    logic [12:0] block3;
    {x, y} = rows;
    block0 = {1'b0, x[12:0]} + {1'b0, y[12:0]};
    block1 = {1'b0, x[25:13]} + {1'b0, y[25:13]} + 14'(carry[0]);
    block2 = {1'b0, x[38:26]} + {1'b0, y[38:26]} + 14'(carry[1]);
    block3 = x[51:39] + y[51:39] + 13'(carry[2]);
    return {block2[13], block1[13], block0[13], block3, block2[12:0], block1[12:0], block0[12:0]};
  endfunction

  // an increment that carries between blocks of nine bits by their all-ones flags, because abc
  // otherwise maps it to one chain
  function automatic logic [35:0] increment36(input logic [35:0] value, input logic carry);
    logic [2:0] ones;
    logic [3:0] block_carry;
    logic [35:0] result;
    for (int k = 0; k < 3; k++) begin
      ones[k] = &value[9 * k +: 9];
    end
    block_carry[0] = carry;
    block_carry[1] = carry && ones[0];
    block_carry[2] = carry && ones[0] && ones[1];
    block_carry[3] = carry && ones[0] && ones[1] && ones[2];
    for (int k = 0; k < 4; k++) begin
      result[9 * k +: 9] = value[9 * k +: 9] + 9'(block_carry[k]);
    end
    return result;
  endfunction

  // both lanes may hit one row in the same cycle; lane 0 then adds both products
  logic         collide;
  logic         collide_next;
  logic         collide_re_sum;
  logic         collide_re_carry;
  logic         collide_im_sum;
  logic         collide_im_carry;
  logic         write1;
  logic [51:0]  base0_re_sum;
  logic [2:0]   base0_re_carry;
  logic [51:0]  base0_im_sum;
  logic [2:0]   base0_im_carry;
  logic [51:0]  base1_re_sum;
  logic [2:0]   base1_re_carry;
  logic [51:0]  base1_im_sum;
  logic [2:0]   base1_im_carry;
  logic [51:0]  other_re_sum;
  logic [51:0]  other_re_carry;
  logic [51:0]  other_im_sum;
  logic [51:0]  other_im_carry;
  logic [103:0] products_re;
  logic [103:0] products_im;
  logic [54:0]  sum0_re;
  logic [54:0]  sum0_im;
  logic [54:0]  sum1_re;
  logic [54:0]  sum1_im;

  assign collide_next = lane0_issue_valid && lane1_issue_valid && (lane0_issue_target & lane1_issue_target) != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collide <= 1'b0;
    end else begin
      collide <= collide_next;
    end
  end

  // a copy of collide for each row of the other lane
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collide_re_sum <= 1'b0;
      collide_re_carry <= 1'b0;
      collide_im_sum <= 1'b0;
      collide_im_carry <= 1'b0;
    end else begin
      collide_re_sum <= collide_next;
      collide_re_carry <= collide_next;
      collide_im_sum <= collide_next;
      collide_im_carry <= collide_next;
    end
  end

  assign write1 = lane1_valid && !collide;

  // row reads
  // Targets are one-hot, so the row reads are AND-OR trees. Their selects are registered from
  // the targets of the issue stage and the next fresh flags, a set for each lane and component,
  // and kept so that no decode and buffer tree sits in front of the compressors.
  logic [7:0] fresh_next;
  logic [7:0] select0_re;
  logic [7:0] select0_im;
  logic [7:0] select1_re;
  logic [7:0] select1_im;

  always_comb begin
    fresh_next = fresh;
    if (!enable || go) begin
      fresh_next = '1;
    end else if (lane0_valid) begin
      fresh_next = fresh & ~lane0_target & ~(write1 ? lane1_target : 8'd0);
    end else if (write1) begin
      fresh_next = fresh & ~lane1_target;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select0_re <= '0;
      select0_im <= '0;
      select1_re <= '0;
      select1_im <= '0;
    end else begin
      select0_re <= lane0_issue_target & ~fresh_next;
      select0_im <= lane0_issue_target & ~fresh_next;
      select1_re <= lane1_issue_target & ~fresh_next;
      select1_im <= lane1_issue_target & ~fresh_next;
    end
  end

  always_comb begin
    base0_re_sum = 52'd0;
    base0_re_carry = 3'd0;
    base0_im_sum = 52'd0;
    base0_im_carry = 3'd0;
    base1_re_sum = 52'd0;
    base1_re_carry = 3'd0;
    base1_im_sum = 52'd0;
    base1_im_carry = 3'd0;
    for (int k = 0; k < 8; k++) begin
      base0_re_sum = base0_re_sum | ({52{select0_re[k]}} & qs_re[k]);
      base0_re_carry = base0_re_carry | ({3{select0_re[k]}} & qc_re[k]);
      base0_im_sum = base0_im_sum | ({52{select0_im[k]}} & qs_im[k]);
      base0_im_carry = base0_im_carry | ({3{select0_im[k]}} & qc_im[k]);
      base1_re_sum = base1_re_sum | ({52{select1_re[k]}} & qs_re[k]);
      base1_re_carry = base1_re_carry | ({3{select1_re[k]}} & qc_re[k]);
      base1_im_sum = base1_im_sum | ({52{select1_im[k]}} & qs_im[k]);
      base1_im_carry = base1_im_carry | ({3{select1_im[k]}} & qc_im[k]);
    end
  end

  // the rows read late, so they enter the compressors last
  assign other_re_sum = collide_re_sum ? lane1_re_sum : 52'd0;
  assign other_re_carry = collide_re_carry ? lane1_re_carry : 52'd0;
  assign other_im_sum = collide_im_sum ? lane1_im_sum : 52'd0;
  assign other_im_carry = collide_im_carry ? lane1_im_carry : 52'd0;

  always_comb begin
    products_re = compress3(lane0_re_sum, lane0_re_carry, other_re_sum);
    products_re = compress3(products_re[103:52], products_re[51:0], other_re_carry);
    products_im = compress3(lane0_im_sum, lane0_im_carry, other_im_sum);
    products_im = compress3(products_im[103:52], products_im[51:0], other_im_carry);
  end

  assign sum0_re = block_add(compress3(products_re[103:52], products_re[51:0], base0_re_sum), base0_re_carry);
  assign sum0_im = block_add(compress3(products_im[103:52], products_im[51:0], base0_im_sum), base0_im_carry);
  assign sum1_re = block_add(compress3(lane1_re_sum, lane1_re_carry, base1_re_sum), base1_re_carry);
  assign sum1_im = block_add(compress3(lane1_im_sum, lane1_im_carry, base1_im_sum), base1_im_carry);

  // finalize: row f is complete once neither lane has an op left for it; its rounded sum is
  // resolved over two cycles, low bits first, then saturated to q_r, written back in place and
  // taken into s over two cycles, I then Q, so a row is finalized at most every other cycle
  logic               finalizing;
  logic [2:0]         row;
  logic [3:0]         pending_min;
  logic               finalize;
  logic               resolving;
  logic               fin_valid;
  logic               fin_second;
  logic               fin_first;
  logic               fin_last;
  logic [2:0]         fin_row;
  logic [2:0]         resolve_row;
  logic [51:0]        finalize_re_sum;
  logic [2:0]         finalize_re_carry;
  logic [51:0]        finalize_im_sum;
  logic [2:0]         finalize_im_carry;
  logic [27:0]        low_re;
  logic [27:0]        low_im;
  logic [13:0]        resolve_re_low;
  logic [13:0]        resolve_im_low;
  logic [24:0]        resolve_re_sum;
  logic [24:0]        resolve_im_sum;
  logic signed [35:0] q_re;
  logic signed [35:0] q_im;
  logic [15:0]        v_q;
  logic [31:0]        v_resolve;

  assign pending_min = (lane0_pending < lane1_pending) ? lane0_pending : lane1_pending;
  assign finalize = finalizing && {1'b0, row} < pending_min && !resolving;

  function automatic logic signed [35:0] saturate36(input logic signed [37:0] value);
    if (value[37:35] == '0 || value[37:35] == '1) begin
      return value[35:0];
    end
    return value[37] ? 36'sh8_0000_0000 : 36'sh7_ffff_ffff;
  endfunction

  // rounded = (sum + carries + 2^13) >> 14, the low 27 bits and the upper block's carry in the
  // first cycle
  assign finalize_re_sum = qs_re[row];
  assign finalize_re_carry = qc_re[row];
  assign finalize_im_sum = qs_im[row];
  assign finalize_im_carry = qc_im[row];
  assign low_re = {1'b0, finalize_re_sum[26:0]} + {1'b0, finalize_re_carry[1], 12'd0, finalize_re_carry[0], 13'd0} + 28'd8192;
  assign low_im = {1'b0, finalize_im_sum[26:0]} + {1'b0, finalize_im_carry[1], 12'd0, finalize_im_carry[0], 13'd0} + 28'd8192;

  always_ff @(posedge clk) begin
    if (!resolving) begin
      resolve_re_low <= low_re[27:14];
      resolve_im_low <= low_im[27:14];
      resolve_re_sum <= finalize_re_sum[51:27] + 25'({finalize_re_carry[2], 12'd0});
      resolve_im_sum <= finalize_im_sum[51:27] + 25'({finalize_im_carry[2], 12'd0});
      resolve_row <= row;
    end
  end

  assign v_resolve = v[resolve_row];

  always_ff @(posedge clk) begin
    if (resolving) begin
      q_re <= saturate36({25'(increment36(36'(resolve_re_sum), resolve_re_low[13])), resolve_re_low[12:0]});
      q_im <= saturate36({25'(increment36(36'(resolve_im_sum), resolve_im_low[13])), resolve_im_low[12:0]});
      fin_first <= resolve_row == 3'd0;
      fin_last <= resolve_row == 3'd7;
      fin_row <= resolve_row;
      product_v <= v_resolve[31:16];
      v_q <= v_resolve[15:0];
    end else if (fin_valid) begin
      product_v <= v_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalizing <= 1'b0;
      row <= '0;
      fresh <= '1;
    end else if (!enable) begin
      finalizing <= 1'b0;
      row <= '0;
      fresh <= '1;
    end else if (go) begin
      finalizing <= 1'b1;
      row <= '0;
      fresh <= '1;
    end else begin
      if (finalize) begin
        row <= row + 3'd1;
        if (row == 3'd7) begin
          finalizing <= 1'b0;
        end
      end
      fresh <= fresh_next;
    end
  end

  // row writes, each row on its own gated clock
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic        hit0;
    logic        hit1;
    logic        row_clock;
    logic [51:0] row_re_sum;
    logic [2:0]  row_re_carry;
    logic [51:0] row_im_sum;
    logic [2:0]  row_im_carry;

    assign hit0 = lane0_valid && lane0_target[k];
    assign hit1 = write1 && lane1_target[k];

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (hit0 || hit1 || (fin_valid && fin_row == 3'(k))),
      .test_enable (test_enable),
      .gclk        (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (hit0) begin
        {row_re_carry, row_re_sum} <= sum0_re;
        {row_im_carry, row_im_sum} <= sum0_im;
      end else if (hit1) begin
        {row_re_carry, row_re_sum} <= sum1_re;
        {row_im_carry, row_im_sum} <= sum1_im;
      end else begin
        row_re_sum <= 52'(q_re);
        row_re_carry <= 3'd0;
        row_im_sum <= 52'(q_im);
        row_im_carry <= 3'd0;
      end
    end

    assign qs_re[k] = row_re_sum;
    assign qc_re[k] = row_re_carry;
    assign qs_im[k] = row_im_sum;
    assign qc_im[k] = row_im_carry;
  end

  assign read_q_re = qs_re[read_index][35:0];
  assign read_q_im = qs_im[read_index][35:0];
  assign early_q_re = early_row ? qs_re[1][35:0] : qs_re[0][35:0];
  assign early_q_im = early_row ? qs_im[1][35:0] : qs_im[0][35:0];

  // s = sum of v(i).I q(i).I + v(i).Q q(i).Q
  logic        product_valid;
  logic        part_valid;
  logic        part_last;
  logic [35:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolving <= 1'b0;
      s_start <= 1'b0;
      fin_valid <= 1'b0;
      fin_second <= 1'b0;
      product_valid <= 1'b0;
      part_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      resolving <= finalize && enable;
      s_start <= s_start_next;
      fin_valid <= resolving && enable;
      fin_second <= fin_valid && enable;
      product_valid <= product_valid_next;
      part_valid <= product_valid && enable;
      s_ready <= part_valid && part_last && enable;
    end
  end

  assign s_start_next = finalize && enable && row == 3'd0;
  assign product_valid_next = (resolving || fin_valid) && enable;
  assign s_last = part_valid && part_last;

  // product_valid is fin_valid || fin_second, and product_v the part of v that goes with
  // product_q, each registered so that the tree's operand selection starts at a register; the
  // select has a copy for each nine bits
  logic [3:0] product_second;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_second <= '0;
    end else begin
      product_second <= {4{fin_valid && enable}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_product
    assign product_q[9 * k +: 9] = product_second[k] ? q_im[9 * k +: 9] : q_re[9 * k +: 9];
  end

  // |q| = (q ^ sign) + sign, the increment one cycle later; b is taken with the Q part, after it
  logic [35:0] inverted_re;
  logic [35:0] inverted_im;
  logic        sign_re;
  logic        sign_im;

  always_ff @(posedge clk) begin
    part_last <= fin_second && fin_last;
    if (fin_valid) begin
      inverted_re <= q_re ^ {36{q_re[35]}};
      inverted_im <= q_im ^ {36{q_im[35]}};
      sign_re <= q_re[35];
      sign_im <= q_im[35];
    end
    if (fin_second) begin
      magnitude <= (fin_first ? 36'd0 : magnitude) | increment36(inverted_re, sign_re)
                 | increment36(inverted_im, sign_im);
    end
  end

  // block exponent b = bitlen of the largest component, which is the bitlen of their OR
  logic [5:0] exponent;

  always_comb begin
    exponent = 6'd0;
    for (int k = 0; k < 36; k++) begin
      if (magnitude[k]) begin
        exponent = 6'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      b <= exponent;
    end
  end

endmodule
