module engine_lane #(
  parameter logic LANE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable_load,
  input  logic               enable_value,
  input  logic               go,
  input  logic               first,
  input  logic               apply,
  input  logic [7:0][63:0]   t_row,
  input  logic [7:0][31:0]   u_column,
  input  logic [7:0][31:0]   v,

  // own bank of the current and the other copy
  output logic               rd_en,
  output logic [4:0]         rd_word,
  input  logic [63:0]        rd_data,
  output logic               wr_en,
  output logic [4:0]         wr_word,
  output logic [63:0]        wr_data,

  // products for the accumulators, as carry-save rows; the issue stage's target comes a cycle
  // ahead so that lane collisions are known before the products arrive
  output logic               issue_valid,
  output logic [7:0]         issue_target,
  output logic               acc_valid,
  output logic [7:0]         acc_target,
  output logic [51:0]        acc_re_sum,
  output logic [51:0]        acc_re_carry,
  output logic [51:0]        acc_im_sum,
  output logic [51:0]        acc_im_carry,
  output logic [3:0]         acc_pending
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

  localparam logic [1:0] PHASE_T = 2'd0;
  localparam logic [1:0] PHASE_A = 2'd1;
  localparam logic [1:0] PHASE_B = 2'd2;

  // the lane holds elements e = 2w + LANE in row order; w is the bank word
  function automatic logic [5:0] next_element(input logic [2:0] i, input logic [2:0] j);
    if (j < 3'd6) begin
      return {i, j + 3'd2};
    end else if (j == 3'd6) begin
      return {i + 3'd1, i + 3'd1};
    end
    return {i + 3'd1, i + 3'd2};
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // sequencer
  // each element costs a pending-term op T, a row product A and, off the diagonal, a column
  // product B; four T ops lead, then every step is T(k+3), A(k), B(k), so T(k) stays at least
  // four slots ahead of A(k), the latency from a T issue to its Pn in the buffer
  logic       running;
  logic [1:0] phase;
  logic [4:0] t_count;
  logic [2:0] t_i;
  logic [2:0] t_j;
  logic [1:0] t_slot;
  logic [4:0] ab_count;
  logic [2:0] ab_i;
  logic [2:0] ab_j;
  logic [1:0] ab_slot;

  logic       issue;
  logic       t_phase;
  logic       a_phase;
  logic       ab_diagonal;
  logic       last_element;
  logic       do_t;
  logic       do_a;
  logic       do_b;
  logic       element_done;
  logic [5:0] t_next;
  logic [5:0] ab_next;

  assign issue = enable && (running || go);
  assign ab_diagonal = ab_i == ab_j;
  assign last_element = ab_count == 5'd17;
  assign do_t = issue && t_phase;
  assign do_a = issue && a_phase;
  assign do_b = issue && phase == PHASE_B;
  assign element_done = do_b || (do_a && ab_diagonal);
  assign t_next = next_element(t_i, t_j);
  assign ab_next = next_element(ab_i, ab_j);

  logic       running_next;
  logic [1:0] phase_next;
  logic [4:0] t_count_next;
  logic [2:0] t_i_next;
  logic [2:0] t_j_next;
  logic [1:0] t_slot_next;
  logic [4:0] ab_count_next;
  logic [2:0] ab_i_next;
  logic [2:0] ab_j_next;
  logic [1:0] ab_slot_next;

  always_comb begin
    running_next = running;
    phase_next = phase;
    t_count_next = t_count;
    {t_i_next, t_j_next} = {t_i, t_j};
    t_slot_next = t_slot;
    ab_count_next = ab_count;
    {ab_i_next, ab_j_next} = {ab_i, ab_j};
    ab_slot_next = ab_slot;
    if (!enable || (element_done && last_element)) begin
      running_next = 1'b0;
      phase_next = PHASE_T;
      t_count_next = '0;
      t_i_next = '0;
      t_j_next = {2'b00, LANE};
      t_slot_next = '0;
      ab_count_next = '0;
      ab_i_next = '0;
      ab_j_next = {2'b00, LANE};
      ab_slot_next = '0;
    end else begin
      if (go) begin
        running_next = 1'b1;
      end
      if (do_t) begin
        t_count_next = t_count + 5'd1;
        {t_i_next, t_j_next} = t_next;
        t_slot_next = next_slot(t_slot);
        phase_next = (t_count < 5'd3) ? PHASE_T : PHASE_A;
      end
      if (do_a && !ab_diagonal) begin
        phase_next = PHASE_B;
      end
      if (element_done) begin
        ab_count_next = ab_count + 5'd1;
        {ab_i_next, ab_j_next} = ab_next;
        ab_slot_next = next_slot(ab_slot);
        phase_next = PHASE_T;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= PHASE_T;
      t_count <= '0;
      t_i <= '0;
      t_j <= {2'b00, LANE};
      t_slot <= '0;
      ab_count <= '0;
      ab_i <= '0;
      ab_j <= {2'b00, LANE};
      ab_slot <= '0;
    end else begin
      running <= running_next;
      phase <= phase_next;
      t_count <= t_count_next;
      t_i <= t_i_next;
      t_j <= t_j_next;
      t_slot <= t_slot_next;
      ab_count <= ab_count_next;
      ab_i <= ab_i_next;
      ab_j <= ab_j_next;
      ab_slot <= ab_slot_next;
    end
  end

  // decoded phase and operand sources, loaded from the next state
  // The operand selects have registers of their own, kept apart from the control copies,
  // so that no select reaches the pre-adds through a buffer tree.
  logic       t_phase_next;
  logic       a_phase_next;
  logic       a_from_t;
  logic [2:0] a_row;
  logic [1:0] a_slot;
  logic       b_from_u;
  logic       b_swap;
  logic [2:0] b_index;

  assign t_phase_next = phase_next == PHASE_T && t_count_next != 5'd18;
  assign a_phase_next = phase_next == PHASE_A || (phase_next == PHASE_T && t_count_next == 5'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_phase <= 1'b1;
      a_phase <= 1'b0;
    end else begin
      t_phase <= t_phase_next;
      a_phase <= a_phase_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_from_t <= 1'b1;
      a_row <= '0;
      a_slot <= '0;
      b_from_u <= 1'b1;
      b_swap <= 1'b0;
      b_index <= {2'b00, LANE};
    end else begin
      a_from_t <= t_phase_next;
      a_row <= t_i_next;
      a_slot <= ab_slot_next;
      b_from_u <= t_phase_next;
      b_swap <= a_phase_next;
      if (t_phase_next) begin
        b_index <= t_j_next;
      end else begin
        b_index <= a_phase_next ? ab_j_next : ab_i_next;
      end
    end
  end

  // lowest accumulator row that this op or a later one still adds to
  logic [3:0] pending;
  logic [3:0] next_row;

  assign next_row = last_element ? 4'd8 : {1'b0, ab_next[5:3]};

  always_comb begin
    pending = 4'd8;
    if (do_b) begin
      pending = ({1'b0, ab_j} < next_row) ? {1'b0, ab_j} : next_row;
    end else if (do_t || do_a) begin
      pending = {1'b0, ab_i};
    end
  end

  // operand selection
  // the sums of the operands are formed here, so the operands are selected by the sequencer's
  // state rather than by the issue, which waits for go; without an issue the operands are unused
  logic [63:0]        pn_buffer [3];
  logic [63:0]        t_value;
  logic [63:0]        a_value;
  logic [31:0]        b_value;
  logic signed [16:0] b_sum;
  logic signed [16:0] b_difference;

  assign t_value = apply ? t_row[a_row] : 64'd0;
  assign a_value = a_from_t ? t_value : pn_buffer[a_slot];
  assign b_value = b_from_u ? u_column[b_index] : v[b_index];

  // the sum of a is kept in two halves, so its carry into bit 17 is added in the product tree.
  // Each half is summed in blocks of nine and eight bits, the upper block for both carries in
  // and kept, as for the b sums below.
  logic [31:0]           a_re;
  logic [31:0]           a_im;
  logic [9:0]            a_low;
  logic [8:0]            a_high;
  logic [33:0]           a_sum;
  (* keep *) logic [8:0] a_low_upper0;
  (* keep *) logic [8:0] a_low_upper1;
  (* keep *) logic [7:0] a_high_upper0;
  (* keep *) logic [7:0] a_high_upper1;

  assign a_re = a_value[63:32];
  assign a_im = a_value[31:0];
  assign a_low = {1'b0, a_re[8:0]} + {1'b0, a_im[8:0]};
  assign a_low_upper0 = {1'b0, a_re[16:9]} + {1'b0, a_im[16:9]};
  assign a_low_upper1 = {1'b0, a_re[16:9]} + {1'b0, a_im[16:9]} + 9'd1;
  assign a_high = {1'b0, a_re[24:17]} + {1'b0, a_im[24:17]};
  assign a_high_upper0 = {a_re[31], a_re[31:25]} + {a_im[31], a_im[31:25]};
  assign a_high_upper1 = {a_re[31], a_re[31:25]} + {a_im[31], a_im[31:25]} + 8'd1;
  assign a_sum[33] = a_low[9] ? a_low_upper1[8] : a_low_upper0[8];
  assign a_sum[32:25] = a_high[8] ? a_high_upper1 : a_high_upper0;
  assign a_sum[24:17] = a_high[7:0];
  assign a_sum[16:9] = a_low[9] ? a_low_upper1[7:0] : a_low_upper0[7:0];
  assign a_sum[8:0] = a_low[8:0];

  // b sums in blocks of six, six and five bits, the upper two for both carries in. The
  // candidates are kept apart from the selection; otherwise abc folds the selection into one
  // ripple chain of 17 bits.
  logic [15:0]            b_re;
  logic [15:0]            b_im;
  logic [6:0]             sum_low;
  logic [6:0]             sum_middle;
  logic [6:0]             difference_low;
  logic [6:0]             difference_middle;
  (* keep *) logic [6:0] sum_middle0;
  (* keep *) logic [6:0] sum_middle1;
  (* keep *) logic [4:0] sum_high0;
  (* keep *) logic [4:0] sum_high1;
  (* keep *) logic [6:0] difference_middle0;
  (* keep *) logic [6:0] difference_middle1;
  (* keep *) logic [4:0] difference_high0;
  (* keep *) logic [4:0] difference_high1;

  assign b_re = b_value[31:16];
  assign b_im = b_value[15:0];
  assign sum_low = {1'b0, b_re[5:0]} + {1'b0, b_im[5:0]};
  assign sum_middle0 = {1'b0, b_re[11:6]} + {1'b0, b_im[11:6]};
  assign sum_middle1 = {1'b0, b_re[11:6]} + {1'b0, b_im[11:6]} + 7'd1;
  assign sum_high0 = {b_re[15], b_re[15:12]} + {b_im[15], b_im[15:12]};
  assign sum_high1 = {b_re[15], b_re[15:12]} + {b_im[15], b_im[15:12]} + 5'd1;
  assign difference_low = {1'b0, b_re[5:0]} + {1'b0, ~b_im[5:0]} + 7'd1;
  assign difference_middle0 = {1'b0, b_re[11:6]} + {1'b0, ~b_im[11:6]};
  assign difference_middle1 = {1'b0, b_re[11:6]} + {1'b0, ~b_im[11:6]} + 7'd1;
  assign difference_high0 = {b_re[15], b_re[15:12]} + {~b_im[15], ~b_im[15:12]};
  assign difference_high1 = {b_re[15], b_re[15:12]} + {~b_im[15], ~b_im[15:12]} + 5'd1;
  assign sum_middle = sum_low[6] ? sum_middle1 : sum_middle0;
  assign difference_middle = difference_low[6] ? difference_middle1 : difference_middle0;
  assign b_sum = {sum_middle[6] ? sum_high1 : sum_high0, sum_middle[5:0], sum_low[5:0]};
  assign b_difference = {difference_middle[6] ? difference_high1 : difference_high0, difference_middle[5:0],
                         difference_low[5:0]};

  // issue stage
  // the product is formed in three real products (Gauss) from the sums registered here; a T op
  // and a B op conjugate b, and a B op also conjugates the result, so every op takes the same
  // sum of a
  logic               op_t;
  logic               op_ab;
  logic               op_diagonal;
  logic [7:0]         op_target;
  logic [4:0]         op_word;
  logic [1:0]         op_slot;
  logic [3:0]         op_pending;
  logic signed [31:0] op_a_re;
  logic signed [31:0] op_a_im;
  logic signed [32:0] op_a_sum;
  logic               op_a_carry;
  logic signed [15:0] op_b_re;
  logic signed [16:0] op_b_x;
  logic signed [16:0] op_b_y;
  logic               op_conjugate;
  logic               op_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_t <= 1'b0;
      op_ab <= 1'b0;
      op_pending <= 4'd8;
    end else begin
      op_t <= do_t;
      op_ab <= do_a || do_b;
      op_pending <= pending;
    end
  end

  always_ff @(posedge clk) begin
    op_diagonal <= do_t ? (t_i == t_j) : ab_diagonal;
    op_target <= 8'd1 << (do_b ? ab_j : ab_i);
    op_word <= t_count;
    op_slot <= t_slot;
    if (do_t || do_a) begin
      op_a_re <= a_value[63:32];
      op_a_im <= a_value[31:0];
      {op_a_carry, op_a_sum} <= a_sum;
    end
    op_b_re <= b_value[31:16];
    op_b_x <= b_swap ? b_difference : b_sum;
    op_b_y <= b_swap ? b_sum : b_difference;
    op_conjugate <= !t_phase && !a_phase;
  end

  // the inverse of op_conjugate for the product tree, kept apart from the shared rows' sign
  (* keep *)
  always_ff @(posedge clk) begin
    op_negate <= t_phase || a_phase;
  end

  // the read is presented while the T op is fetched, so the element is in the wrapper register
  // when the op's product rows are
  assign rd_en = do_t && !first;
  assign rd_word = t_count;

  // multiplier
  logic [51:0] re_sum;
  logic [51:0] re_carry;
  logic [51:0] im_sum;
  logic [51:0] im_carry;

  engine_multiplier u_multiplier (
    .clk       (clk),
    .a_re      (op_a_re),
    .a_im      (op_a_im),
    .a_sum     (op_a_sum),
    .a_carry   (op_a_carry),
    .b_re      (op_b_re),
    .b_x       (op_b_x),
    .b_y       (op_b_y),
    .conjugate (op_conjugate),
    .negate    (op_negate),
    .round     (op_t),
    .re_sum    (re_sum),
    .re_carry  (re_carry),
    .im_sum    (im_sum),
    .im_carry  (im_carry)
  );

  logic       m1_t;
  logic       m1_ab;
  logic       m1_diagonal;
  logic [7:0] m1_target;
  logic [4:0] m1_word;
  logic [1:0] m1_slot;
  logic [3:0] m1_pending;

  // the pending row restarts at 0 so that no row is finalized before the new pass reaches it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_t <= 1'b0;
      m1_ab <= 1'b0;
      m1_pending <= 4'd8;
    end else if (!enable) begin
      m1_t <= 1'b0;
      m1_ab <= 1'b0;
      m1_pending <= 4'd8;
    end else begin
      m1_t <= op_t;
      m1_ab <= op_ab;
      m1_pending <= go ? 4'd0 : op_pending;
    end
  end

  always_ff @(posedge clk) begin
    m1_diagonal <= op_diagonal;
    m1_target <= op_target;
    m1_word <= op_word;
    m1_slot <= op_slot;
  end

  assign issue_valid = op_ab;
  assign issue_target = op_target;
  assign acc_valid = m1_ab;
  assign acc_target = m1_target;
  assign acc_re_sum = re_sum;
  assign acc_re_carry = re_carry;
  assign acc_im_sum = im_sum;
  assign acc_im_carry = im_carry;
  assign acc_pending = m1_pending;

  // pending term applied: Pn = sat(P - rnd(t conj(u), 13), 32), diagonal kept real
  // with X = sum + carry = t conj(u) + 2^12, P - floor(X / 2^13) = floor((P 2^13 + 2^13 - 1 - X) / 2^13),
  // which takes the rows without a separate carry-propagate sum
  logic signed [31:0] p_re;
  logic signed [31:0] p_im;
  logic [103:0]       difference_rows_re;
  logic [103:0]       difference_rows_im;
  logic signed [31:0] pn_re;
  logic signed [31:0] pn_im;

  always_comb begin
    if (first) begin
      p_re = m1_diagonal ? 32'sh4000_0000 : 32'sd0;
      p_im = 32'sd0;
    end else begin
      p_re = rd_data[63:32];
      p_im = rd_data[31:0];
    end
  end

  function automatic logic [103:0] compress3(input logic [51:0] a, input logic [51:0] b, input logic [51:0] c);
    logic [51:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[50:0], 1'b0};
  endfunction

  // the difference x + y + 2 from bit 13 up, in blocks of ten bits whose carries are resolved in
  // the next cycle; below bit 13 only the carry is kept, which is at most 1 because bit 0 of the
  // carry row y is zero. Whether a block is all ones is registered with it, so that the carries
  // are resolved without going through the blocks.
  function automatic logic [45:0] split_sum(input logic [103:0] rows);
    logic [51:0] x;
    logic [51:0] y;
    logic [13:0] low;
    logic [10:0] block1;
    logic [10:0] block2;
    logic [10:0] block3;
    logic [8:0]  block4;
    {x, y} = rows;
    low = {1'b0, x[12:0]} + {1'b0, y[12:0]} + 14'd2;
    block1 = {1'b0, x[22:13]} + {1'b0, y[22:13]};
    block2 = {1'b0, x[32:23]} + {1'b0, y[32:23]};
    block3 = {1'b0, x[42:33]} + {1'b0, y[42:33]};
    block4 = x[51:43] + y[51:43];
    return {block3[9:0] == '1, block2[9:0] == '1, block1[9:0] == '1, block3[10], block2[10], block1[10],
            low[13], block4, block3[9:0], block2[9:0], block1[9:0]};
  endfunction

  function automatic logic [38:0] join_sum(input logic [45:0] parts);
    logic carry1;
    logic carry2;
    logic carry3;
    logic carry4;
    carry1 = parts[39];
    carry2 = parts[40] || (parts[43] && carry1);
    carry3 = parts[41] || (parts[44] && carry2);
    carry4 = parts[42] || (parts[45] && carry3);
    return {parts[38:30] + 9'(carry4), parts[29:20] + 10'(carry3), parts[19:10] + 10'(carry2),
            parts[9:0] + 10'(carry1)};
  endfunction

  assign difference_rows_re = compress3({{7{p_re[31]}}, p_re, 13'h1fff}, ~re_sum, ~re_carry);
  assign difference_rows_im = compress3({{7{p_im[31]}}, p_im, 13'h1fff}, ~im_sum, ~im_carry);

  function automatic logic signed [31:0] saturate32(input logic [38:0] value);
    if (value[38:31] == '0 || value[38:31] == '1) begin
      return value[31:0];
    end
    return value[38] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  // the difference is registered in parts before saturation to keep the read data, the adders
  // and the saturation out of one cycle
  logic        m2_t;
  logic        m2_diagonal;
  logic [4:0]  m2_word;
  logic [1:0]  m2_slot;
  logic [45:0] m2_parts_re;
  logic [45:0] m2_parts_im;
  logic [38:0] m2_difference_re;
  logic [38:0] m2_difference_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_t <= 1'b0;
    end else begin
      m2_t <= m1_t && enable;
    end
  end

  always_ff @(posedge clk) begin
    m2_diagonal <= m1_diagonal;
    m2_word <= m1_word;
    m2_slot <= m1_slot;
    m2_parts_re <= split_sum(difference_rows_re);
    m2_parts_im <= split_sum(difference_rows_im);
  end

  assign m2_difference_re = join_sum(m2_parts_re);
  assign m2_difference_im = join_sum(m2_parts_im);
  assign pn_re = saturate32(m2_difference_re);
  assign pn_im = m2_diagonal ? 32'sd0 : saturate32(m2_difference_im);

  always_ff @(posedge clk) begin
    if (m2_t) begin
      pn_buffer[m2_slot] <= {pn_re, pn_im};
    end
  end

  // write back to the other copy
  logic [1:0] wr_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= m2_t && enable;
    end
  end

  always_ff @(posedge clk) begin
    wr_word <= m2_word;
    wr_slot <= m2_slot;
  end

  assign wr_data = pn_buffer[wr_slot];

endmodule
