module canceller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic [1:0]   load_sel,

  input  logic         prepare,
  input  logic [191:0] user_channel,
  input  logic [11:0]  user_amplitude,
  input  logic [1:0]   user_modulation,
  output logic         g_ready,

  input  logic         symbol_start,
  input  logic [7:0]   symbol_index,
  output logic         snapshot_valid,
  output logic [7:0]   snapshot_index,

  input  logic [12:0]  y_i,
  input  logic [12:0]  y_q,
  output logic [1:0]   decision_i,
  output logic [1:0]   decision_q,

  output logic         proc_enable,
  output logic         proc_write,
  output logic [7:0]   proc_addr,
  output logic [191:0] proc_wdata,
  input  logic [191:0] proc_rdata,
  input  logic         processed_buf,
  input  logic [23:0]  proc_element_a,
  input  logic [23:0]  proc_element_b,

  output logic         vectors_ready,
  input  logic [1:0]   pass_type,
  output logic [255:0] pass_vector,
  output logic [40:0]  pass_k
);

  localparam int ELEMENTS = 8;
  localparam int ZD_WIDTH = 23;
  localparam int PIPE = 39;
  localparam int DATA_ARRIVES = 2;
  localparam int REREAD = 24;
  localparam int DECIDE = 25;
  localparam int LOOKUP_FIRST = 25;
  localparam int LOOKUP_LAST = 32;
  localparam int FIRST_ELEMENT = 27;
  localparam int LAST_ELEMENT = 34;
  localparam int ZD_FIRST = 29;
  localparam int ZD_LAST = 36;
  localparam int DIVIDE_FIRST = 38;

  localparam logic [1:0] BPSK = 2'd0;
  localparam logic [1:0] QAM16 = 2'd2;
  localparam logic [1:0] PASS_DOWNDATE = 2'd2;

  logic [1:0]          modulation;
  logic [11:0]         amplitude;
  logic                preparing;
  logic [4:0]          component;
  logic [3:0]          component_next;
  logic signed [11:0]  channel_component;
  logic                product_valid;
  logic [24:0]         product_sum;
  logic [24:0]         product_carry;
  logic [24:0]         product_sum_next;
  logic [24:0]         product_carry_next;
  logic signed [15:0]  g_component;
  logic [255:0]        g;

  logic [PIPE-1:0]     pipe;
  logic [7:0]          read_index;
  logic [7:0]          reread_index;
  logic [7:0]          write_index;

  logic signed [2:0]   value_i;
  logic signed [2:0]   value_q;
  logic signed [2:0]   d_i;
  logic signed [2:0]   d_q;
  logic signed [2:0]   term_d_i;
  logic signed [2:0]   term_d_q;

  logic [4:0]          energy_step;
  logic                looking_up;
  logic                processing;
  logic                accumulating;
  logic                first_snapshot;
  logic                word_first;
  logic                next_from_a;
  logic                next_from_b;
  logic                next_from_word;
  logic                from_a_i;
  logic                from_b_i;
  logic                from_word_i;
  logic                from_a_q;
  logic                from_b_q;
  logic                from_word_q;
  logic                slot_written;
  logic [2:0]          element;
  logic signed [15:0]  g_next_i;
  logic signed [15:0]  g_next_q;
  logic signed [17:0]  g3_i;
  logic signed [17:0]  g3_q;
  logic                word_gclk;
  logic                channel_gclk;
  logic                correlation_gclk;
  logic                estimate_first;
  logic                estimate_second;
  logic [15:0]         estimate;
  logic signed [ZD_WIDTH-1:0] zd_base_i;
  logic signed [ZD_WIDTH-1:0] zd_base_q;
  logic [191:0]        xw;
  logic [23:0]         x_element;
  logic [167:0]        x_rest;
  logic signed [11:0]  x_i;
  logic signed [11:0]  x_q;
  logic signed [15:0]  g_i;
  logic signed [15:0]  g_q;
  logic                single_i;
  logic                single_q;
  logic                triple_i;
  logic                triple_q;
  logic                term_single_i;
  logic                term_single_q;
  logic                term_triple_i;
  logic                term_triple_q;
  logic [45:0]         regen_vectors_i;
  logic [45:0]         regen_vectors_q;
  logic signed [14:0]  regen_i;
  logic signed [14:0]  regen_q;
  logic signed [12:0]  remove_i;
  logic signed [12:0]  remove_q;
  logic                remove_high_i;
  logic                remove_high_q;
  logic                remove_low_i;
  logic                remove_low_q;
  logic [11:0]         cancelled_i;
  logic [11:0]         cancelled_q;
  logic [23:0]         x_delayed;
  logic signed [11:0]  x_delayed_i;
  logic signed [11:0]  x_delayed_q;
  logic [45:0]         term_vectors_i [3];
  logic [45:0]         term_vectors_q [3];
  logic [15:0]         term_i;
  logic [15:0]         term_q;
  logic                term_first;
  logic [22:0]         zd_next_i;
  logic [22:0]         zd_next_q;
  logic [ELEMENTS*2*ZD_WIDTH-1:0] zd;
  logic signed [ZD_WIDTH-1:0] zd_i;
  logic signed [ZD_WIDTH-1:0] zd_q;
  logic [12:0]         energy;

  logic                dividing;
  logic                divide_start;
  logic                divide_wait;
  logic                divide_step;
  logic [2:0]          divide_element;
  logic                k_pending;
  logic signed [22:0]  zd_source_i;
  logic signed [22:0]  zd_source_q;
  logic signed [28:0]  numerator_i;
  logic signed [28:0]  numerator_q;
  logic [8:0]          numerator_low_i;
  logic [8:0]          numerator_low_q;
  logic [7:0]          dividend_low_i;
  logic [7:0]          dividend_low_q;
  logic [7:0]          dividend_middle_i;
  logic [7:0]          dividend_middle_q;
  (* keep *) logic [15:0] numerator_high_i;
  (* keep *) logic [15:0] numerator_high_q;
  (* keep *) logic [7:0]  dividend_middle0_i;
  (* keep *) logic [7:0]  dividend_middle0_q;
  (* keep *) logic [7:0]  dividend_middle1_i;
  (* keep *) logic [7:0]  dividend_middle1_q;
  (* keep *) logic [13:0] dividend_high_i;
  (* keep *) logic [13:0] dividend_high_q;
  logic                negative_i;
  logic                negative_q;
  logic                dividend_negative_i;
  logic                dividend_negative_q;
  logic [27:0]         dividend_i;
  logic [27:0]         dividend_q;
  logic [13:0]         divisor;
  logic                busy_i;
  logic                busy_q;
  logic                busy_k;
  logic [15:0]         quotient_i;
  logic [15:0]         quotient_q;
  logic [40:0]         quotient_k;
  logic                overflow_i;
  logic                overflow_q;
  // D is at least 256, so K always fits
  /* verilator lint_off UNUSEDSIGNAL */
  logic                overflow_k;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]         zc_i;
  logic [15:0]         zc_q;
  logic [255:0]        zc;
  logic [48:0]         k_dividend;

  function automatic logic [15:0] saturate_16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] quotient_value(input logic negative, input logic overflow,
                                                 input logic [15:0] magnitude);
    if (!negative) begin
      return overflow || magnitude[15] ? 16'h7FFF : magnitude;
    end else if (overflow || magnitude > 16'h8000) begin
      return 16'h8000;
    end
    return 16'(-magnitude);
  endfunction

  // effective channel g = a h, one component per cycle, Q before I
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing <= 1'b0;
      component <= '0;
      product_valid <= 1'b0;
      g_ready <= 1'b0;
    end else if (!enable) begin
      preparing <= 1'b0;
      product_valid <= 1'b0;
      g_ready <= 1'b0;
    end else begin
      product_valid <= preparing;
      if (prepare) begin
        preparing <= 1'b1;
        component <= '0;
        g_ready <= 1'b0;
      end else if (preparing) begin
        component <= component + 5'd1;
        preparing <= component != 5'd15;
      end
      if (product_valid && !preparing) begin
        g_ready <= 1'b1;
      end
    end
  end

  assign component_next = prepare ? 4'd0 : component[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    if (prepare) begin
      modulation <= user_modulation;
      amplitude <= user_amplitude;
    end
    channel_component <= user_channel[12*component_next +: 12];
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // a h as carry-save rows with the rounding 8, added in the next stage
  engine_product_tree #(
    .A_WIDTH  (13),
    .B_WIDTH  (12),
    .PRODUCTS (1),
    .WIDTH    (25)
  ) u_product_tree (
    .a      ({1'b0, amplitude}),
    .b      (channel_component),
    .negate (1'b0),
    .addend (25'd8),
    .low    ('0),
    .sum    (product_sum_next),
    .carry  (product_carry_next)
  );

  assign g_component = saturate_16(21'($signed(product_sum + product_carry) >>> 4));

  // slot pipeline, pipe[k] is high in the (k+1)-th cycle after symbol_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= '0;
    end else if (!enable) begin
      pipe <= '0;
    end else begin
      pipe <= {pipe[PIPE-2:0], symbol_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_enable <= 1'b0;
      proc_write <= 1'b0;
      proc_addr <= '0;
      read_index <= '0;
      reread_index <= '0;
      write_index <= '0;
    end else begin
      proc_enable <= enable && (symbol_start || pipe[REREAD] || pipe[LAST_ELEMENT]);
      proc_write <= pipe[LAST_ELEMENT];
      if (symbol_start) begin
        proc_addr <= symbol_index;
        read_index <= symbol_index;
      end else if (pipe[REREAD]) begin
        proc_addr <= reread_index;
      end else if (pipe[LAST_ELEMENT]) begin
        proc_addr <= write_index;
      end

      if (symbol_start && symbol_index == 8'd0) begin
        reread_index <= '0;
      end else if (pipe[REREAD]) begin
        reread_index <= reread_index + 8'd1;
      end

      if (symbol_start && symbol_index == 8'd0) begin
        write_index <= '0;
      end else if (pipe[LAST_ELEMENT]) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  assign snapshot_valid = pipe[DATA_ARRIVES];
  assign snapshot_index = read_index;

  // hard decisions
  function automatic logic signed [2:0] decide(input logic [12:0] y, input logic [1:0] mode);
    if (mode == QAM16) begin
      if ($signed(y) >= 13'sd1024) begin
        return 3'sd3;
      end else if ($signed(y) >= 13'sd0) begin
        return 3'sd1;
      end else if ($signed(y) >= -13'sd1024) begin
        return -3'sd1;
      end
      return -3'sd3;
    end
    return y[12] ? -3'sd1 : 3'sd1;
  endfunction

  function automatic logic [3:0] square(input logic signed [2:0] value);
    if (value == 3'sd3 || value == -3'sd3) begin
      return 4'd9;
    end else if (value == 3'sd0) begin
      return 4'd0;
    end
    return 4'd1;
  endfunction

  always_comb begin
    value_i = decide(y_i, modulation);
    value_q = modulation == BPSK ? 3'sd0 : decide(y_q, modulation);
    decision_i = 2'((4'(value_i) + 4'sd3) >>> 1);
    decision_q = modulation == BPSK ? 2'd0 : 2'((4'(value_q) + 4'sd3) >>> 1);
  end

  // the decisions are decoded as they are registered, so g d starts at registers
  always_ff @(posedge clk) begin
    if (pipe[DECIDE]) begin
      d_i <= value_i;
      d_q <= value_q;
      single_i <= value_i != 3'sd0;
      single_q <= value_q != 3'sd0;
      triple_i <= value_i == 3'sd3 || value_i == -3'sd3;
      triple_q <= value_q == 3'sd3 || value_q == -3'sd3;
      energy_step <= 5'(square(value_i)) + 5'(square(value_q));
    end
  end

  // cancellation, one element per cycle from the reread word; element 0 comes straight
  // from the read data, and g d is formed a cycle ahead of its element.
  // a negative weight inverts its operand and the +1 of every inversion goes into a
  // constant operand, so each sum needs only one carry-propagate add
  function automatic logic [22:0] part(input logic [22:0] value, input logic select, input logic negative);
    return (select ? value : '0) ^ {23{negative}};
  endfunction

  function automatic logic [45:0] compress(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [21:0] majority;
    majority = (a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  assign looking_up = |pipe[LOOKUP_LAST:LOOKUP_FIRST];
  assign processing = |pipe[LAST_ELEMENT:FIRST_ELEMENT];
  assign accumulating = |pipe[ZD_LAST:ZD_FIRST];
  assign first_snapshot = write_index == 8'd0;
  assign x_i = {12{from_a_i}} & proc_element_a[23:12]
             | {12{from_b_i}} & proc_element_b[23:12]
             | {12{from_word_i}} & xw[23:12];
  assign x_q = {12{from_a_q}} & proc_element_a[11:0]
             | {12{from_b_q}} & proc_element_b[11:0]
             | {12{from_word_q}} & xw[11:0];
  assign x_element = {x_i, x_q};
  assign x_rest = pipe[FIRST_ELEMENT] ? proc_rdata[191:24] : xw[191:24];
  assign g_next_i = g[32*element+16 +: 16];
  assign g_next_q = g[32*element +: 16];

  // The source of the element being cancelled is decoded a cycle ahead into one-hot
  // registers, a set for each component, so no wide select sits in front of the
  // subtraction. The sets are kept, because synthesis would otherwise merge them. The
  // buffer is sampled a cycle before the word arrives, as it is constant over a window.
  assign next_from_a = enable && pipe[FIRST_ELEMENT-1] && !processed_buf;
  assign next_from_b = enable && pipe[FIRST_ELEMENT-1] && processed_buf;
  assign next_from_word = enable && |pipe[LAST_ELEMENT-1:FIRST_ELEMENT];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_a_i <= 1'b0;
      from_b_i <= 1'b0;
      from_word_i <= 1'b0;
    end else begin
      from_a_i <= next_from_a;
      from_b_i <= next_from_b;
      from_word_i <= next_from_word;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_a_q <= 1'b0;
      from_b_q <= 1'b0;
      from_word_q <= 1'b0;
    end else begin
      from_a_q <= next_from_a;
      from_b_q <= next_from_b;
      from_word_q <= next_from_word;
    end
  end

  // g of the next element, with 3g ready for the decision scaling; between slots the
  // counter rests at element 0, which the channel estimate reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
    end else if (!enable) begin
      element <= '0;
    end else if (looking_up) begin
      element <= element + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    g_i <= g_next_i;
    g_q <= g_next_q;
    g3_i <= 18'(g_next_i) + (18'(g_next_i) <<< 1);
    g3_q <= 18'(g_next_q) + (18'(g_next_q) <<< 1);
  end

  // rnd(g d, 4); the rounding 8 shares the constant operand
  always_comb begin
    regen_vectors_i = compress(part(triple_i ? 23'(g3_i) : 23'(g_i), single_i, d_i[2]),
                               part(triple_q ? 23'(g3_q) : 23'(g_q), single_q, !d_q[2]),
                               {19'd0, 1'b1, 1'b0, d_i[2] && !d_q[2], d_i[2] ^ !d_q[2]});
    regen_vectors_q = compress(part(triple_q ? 23'(g3_i) : 23'(g_i), single_q, d_q[2]),
                               part(triple_i ? 23'(g3_q) : 23'(g_q), single_i, d_i[2]),
                               {19'd0, 1'b1, 1'b0, d_q[2] && d_i[2], d_q[2] ^ d_i[2]});
    regen_i = 15'((regen_vectors_i[45:23] + regen_vectors_i[22:0]) >> 4);
    regen_q = 15'((regen_vectors_q[45:23] + regen_vectors_q[22:0]) >> 4);
  end

  // a value to remove beyond 13 bits saturates any 12-bit element, so only its direction is kept
  always_ff @(posedge clk) begin
    remove_i <= 13'(regen_i);
    remove_q <= 13'(regen_q);
    remove_high_i <= regen_i > 15'sd4095;
    remove_high_q <= regen_q > 15'sd4095;
    remove_low_i <= regen_i < -15'sd4096;
    remove_low_q <= regen_q < -15'sd4096;
  end

  // x' = sat(x - rnd(g d, 4)) in two six-bit halves; the high half is formed with and
  // without a borrow, so only the choice waits for the low half. Each half subtracts by
  // adding the inverse, with the carry-in as a set bit below the operands.
  function automatic logic [11:0] cancel(input logic [11:0] x, input logic [12:0] remove,
                                         input logic high, input logic low);
    logic [7:0] x_high;
    logic [7:0] remove_inverse;
    logic [7:0] low_half_twice;
    logic [6:0] low_half;
    logic [8:0] without_borrow_twice;
    logic [7:0] without_borrow;
    logic [7:0] with_borrow;
    logic       over;
    logic       under;
    x_high = 8'($signed(x[11:6]));
    remove_inverse = ~8'($signed(remove[12:6]));
    low_half_twice = {1'b0, x[5:0], 1'b1} + {1'b0, ~remove[5:0], 1'b1};
    low_half = low_half_twice[7:1];
    without_borrow_twice = {x_high, 1'b1} + {remove_inverse, 1'b1};
    without_borrow = without_borrow_twice[8:1];
    with_borrow = x_high + remove_inverse;
    if (low_half[6]) begin
      over = $signed(without_borrow) > 8'sd31;
      under = $signed(without_borrow) < -8'sd32;
    end else begin
      over = $signed(with_borrow) > 8'sd31;
      under = $signed(with_borrow) < -8'sd32;
    end
    if (high || under) begin
      return 12'h800;
    end else if (low || over) begin
      return 12'h7FF;
    end else if (low_half[6]) begin
      return {without_borrow[5:0], low_half[5:0]};
    end
    return {with_borrow[5:0], low_half[5:0]};
  endfunction

  assign cancelled_i = cancel(x_i, remove_i, remove_high_i, remove_low_i);
  assign cancelled_q = cancel(x_q, remove_q, remove_high_q, remove_low_q);

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (processing),
    .test_enable (test_enable),
    .gclk        (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    xw <= {cancelled_i, cancelled_q, x_rest};
    x_delayed <= x_element;
  end

  assign proc_wdata = xw;

  // conj(d) x of the element cancelled a cycle before, over five operands; the next
  // snapshot's decisions arrive before the last two, so the term keeps its own copy
  assign x_delayed_i = x_delayed[23:12];
  assign x_delayed_q = x_delayed[11:0];
  assign term_single_i = term_d_i != 3'sd0;
  assign term_single_q = term_d_q != 3'sd0;
  assign term_triple_i = term_d_i == 3'sd3 || term_d_i == -3'sd3;
  assign term_triple_q = term_d_q == 3'sd3 || term_d_q == -3'sd3;

  always_comb begin
    term_vectors_i[0] = compress(part(23'(x_delayed_i), term_single_i, term_d_i[2]),
                                 part(23'(x_delayed_i) << 1, term_triple_i, term_d_i[2]),
                                 part(23'(x_delayed_q), term_single_q, term_d_q[2]));
    term_vectors_i[1] = compress(term_vectors_i[0][22:0],
                                 part(23'(x_delayed_q) << 1, term_triple_q, term_d_q[2]),
                                 {20'd0, term_d_i[2] && term_d_q[2], term_d_i[2] ^ term_d_q[2], 1'b0});
    term_vectors_i[2] = compress(term_vectors_i[1][22:0], term_vectors_i[1][45:23], term_vectors_i[0][45:23]);

    term_vectors_q[0] = compress(part(23'(x_delayed_q), term_single_i, term_d_i[2]),
                                 part(23'(x_delayed_q) << 1, term_triple_i, term_d_i[2]),
                                 part(23'(x_delayed_i), term_single_q, !term_d_q[2]));
    term_vectors_q[1] = compress(term_vectors_q[0][22:0],
                                 part(23'(x_delayed_i) << 1, term_triple_q, !term_d_q[2]),
                                 {20'd0, term_d_i[2] && !term_d_q[2], term_d_i[2] ^ !term_d_q[2], 1'b0});
    term_vectors_q[2] = compress(term_vectors_q[1][22:0], term_vectors_q[1][45:23], term_vectors_q[0][45:23]);
  end

  always_ff @(posedge clk) begin
    if (pipe[FIRST_ELEMENT]) begin
      word_first <= first_snapshot;
      term_d_i <= d_i;
      term_d_q <= d_q;
    end
    term_i <= 16'(term_vectors_i[2][22:0] + term_vectors_i[2][45:23]);
    term_q <= 16'(term_vectors_q[2][22:0] + term_vectors_q[2][45:23]);
    term_first <= word_first;
  end

  // g takes the components of a h, Q first; after the slot, ec(j) = sat(g(j) - zc(j)) replaces
  // g(j) from the bottom for the correction pass, Q and then I in the two cycles after the
  // step that put zc(j) at the top of zd
  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (product_valid || estimate_first || estimate_second),
    .test_enable (test_enable),
    .gclk        (channel_gclk)
  );

  always_ff @(posedge channel_gclk) begin
    g <= {product_valid ? g_component : estimate, g[255:16]};
  end

  // decision correlation zd rotates by one element per cycle; the slot's first snapshot starts it from zero
  assign zd_i = zd[2*ZD_WIDTH-1:ZD_WIDTH];
  assign zd_q = zd[ZD_WIDTH-1:0];
  assign zd_base_i = term_first ? '0 : zd_i;
  assign zd_base_q = term_first ? '0 : zd_q;
  assign zd_next_i = zd_base_i + ZD_WIDTH'($signed(term_i));
  assign zd_next_q = zd_base_q + ZD_WIDTH'($signed(term_q));

  clock_gate u_correlation_gate (
    .clk         (clk),
    .enable      (accumulating || divide_step),
    .test_enable (test_enable),
    .gclk        (correlation_gclk)
  );

  always_ff @(posedge correlation_gclk) begin
    if (dividing) begin
      zd <= {ZD_WIDTH'($signed(zc_i)), ZD_WIDTH'($signed(zc_q)), zd[ELEMENTS*2*ZD_WIDTH-1:2*ZD_WIDTH]};
    end else begin
      zd <= {zd_next_i, zd_next_q, zd[ELEMENTS*2*ZD_WIDTH-1:2*ZD_WIDTH]};
    end
  end

  always_ff @(posedge clk) begin
    if (pipe[FIRST_ELEMENT]) begin
      energy <= (first_snapshot ? '0 : energy) + 13'(energy_step);
    end
  end

  // channel estimate after the slot's last write
  // the dividends are registered twice, so they are formed ahead of their start, from the
  // bottom of zd before the first start and from the element above it while a division runs
  assign zd_source_i = divide_wait ? zd[3*ZD_WIDTH +: ZD_WIDTH] : zd_i;
  assign zd_source_q = divide_wait ? zd[2*ZD_WIDTH +: ZD_WIDTH] : zd_q;
  assign divisor = {energy, 1'b0};

  // The numerator is split where the narrower operand ends, and the dividend of a negative
  // numerator into blocks of seven bits and an increment. Each upper part is formed for both
  // carries in and kept apart from the carry that selects it, because abc otherwise ripples the
  // carry through the sign bits.
  assign numerator_low_i = {1'b0, zd_source_i[7:0]} + {1'b0, energy[12:5]};
  assign numerator_low_q = {1'b0, zd_source_q[7:0]} + {1'b0, energy[12:5]};
  assign numerator_high_i = {zd_source_i[22], zd_source_i[22:8]} + 16'd1;
  assign numerator_high_q = {zd_source_q[22], zd_source_q[22:8]} + 16'd1;
  assign dividend_low_i = {1'b0, ~numerator_i[6:0]} + {1'b0, divisor[6:0]};
  assign dividend_low_q = {1'b0, ~numerator_q[6:0]} + {1'b0, divisor[6:0]};
  assign dividend_middle1_i = {1'b0, ~numerator_i[13:7]} + {1'b0, divisor[13:7]} + 8'd1;
  assign dividend_middle1_q = {1'b0, ~numerator_q[13:7]} + {1'b0, divisor[13:7]} + 8'd1;
  assign dividend_middle0_i = {1'b0, ~numerator_i[13:7]} + {1'b0, divisor[13:7]};
  assign dividend_middle0_q = {1'b0, ~numerator_q[13:7]} + {1'b0, divisor[13:7]};
  assign dividend_middle_i = dividend_low_i[7] ? dividend_middle1_i : dividend_middle0_i;
  assign dividend_middle_q = dividend_low_q[7] ? dividend_middle1_q : dividend_middle0_q;
  assign dividend_high_i = ~numerator_i[27:14] + 14'd1;
  assign dividend_high_q = ~numerator_q[27:14] + 14'd1;

  always_ff @(posedge clk) begin
    numerator_i <= {numerator_low_i[8] ? numerator_high_i : {zd_source_i[22], zd_source_i[22:8]},
                    numerator_low_i[7:0], energy[4:0]};
    numerator_q <= {numerator_low_q[8] ? numerator_high_q : {zd_source_q[22], zd_source_q[22:8]},
                    numerator_low_q[7:0], energy[4:0]};
    if (numerator_i[28]) begin
      dividend_i <= {dividend_middle_i[7] ? dividend_high_i : ~numerator_i[27:14], dividend_middle_i[6:0],
                     dividend_low_i[6:0]};
    end else begin
      dividend_i <= numerator_i[27:0];
    end
    if (numerator_q[28]) begin
      dividend_q <= {dividend_middle_q[7] ? dividend_high_q : ~numerator_q[27:14], dividend_middle_q[6:0],
                     dividend_low_q[6:0]};
    end else begin
      dividend_q <= numerator_q[27:0];
    end
    dividend_negative_i <= numerator_i[28];
    dividend_negative_q <= numerator_q[28];
    if (divide_start) begin
      negative_i <= dividend_negative_i;
      negative_q <= dividend_negative_q;
    end
  end

  assign divide_step = dividing && divide_wait && !busy_i && !busy_q;
  assign k_dividend = 49'd1 << (6'd42 + {3'd0, load_sel, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= 1'b0;
      dividing <= 1'b0;
      divide_start <= 1'b0;
      divide_wait <= 1'b0;
      divide_element <= '0;
      k_pending <= 1'b0;
      vectors_ready <= 1'b0;
    end else if (!enable) begin
      slot_written <= 1'b0;
      dividing <= 1'b0;
      divide_start <= 1'b0;
      divide_wait <= 1'b0;
      k_pending <= 1'b0;
      vectors_ready <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      if (symbol_start && symbol_index == 8'd0) begin
        vectors_ready <= 1'b0;
      end
      if (pipe[LAST_ELEMENT]) begin
        slot_written <= write_index == 8'd255;
      end
      if (pipe[DIVIDE_FIRST] && slot_written) begin
        dividing <= 1'b1;
        divide_start <= 1'b1;
        divide_element <= '0;
        k_pending <= 1'b1;
      end else if (dividing) begin
        if (divide_start) begin
          divide_wait <= 1'b1;
        end else if (divide_step) begin
          divide_wait <= 1'b0;
          divide_element <= divide_element + 3'd1;
          if (divide_element == 3'd7) begin
            dividing <= 1'b0;
          end else begin
            divide_start <= 1'b1;
          end
        end
      end
      if (k_pending && !dividing && !busy_k && !divide_start) begin
        k_pending <= 1'b0;
        vectors_ready <= 1'b1;
      end
    end
  end

  canceller_divider #(
    .DIVIDEND_WIDTH (28),
    .DIVISOR_WIDTH  (14),
    .QUOTIENT_WIDTH (16)
  ) u_divider_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend_i),
    .divisor  (divisor),
    .busy     (busy_i),
    .quotient (quotient_i),
    .overflow (overflow_i)
  );

  canceller_divider #(
    .DIVIDEND_WIDTH (28),
    .DIVISOR_WIDTH  (14),
    .QUOTIENT_WIDTH (16)
  ) u_divider_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend_q),
    .divisor  (divisor),
    .busy     (busy_q),
    .quotient (quotient_q),
    .overflow (overflow_q)
  );

  canceller_divider #(
    .DIVIDEND_WIDTH (49),
    .DIVISOR_WIDTH  (13),
    .QUOTIENT_WIDTH (41)
  ) u_divider_k (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start && divide_element == 3'd0),
    .dividend (k_dividend),
    .divisor  (energy),
    .busy     (busy_k),
    .quotient (quotient_k),
    .overflow (overflow_k)
  );

  assign zc_i = quotient_value(negative_i, overflow_i, quotient_i);
  assign zc_q = quotient_value(negative_q, overflow_q, quotient_q);
  always_comb begin
    if (estimate_second) begin
      estimate = saturate_16(21'(g_i) - 21'($signed(zd[2*ZD_WIDTH*(ELEMENTS-1)+ZD_WIDTH +: 16])));
    end else begin
      estimate = saturate_16(21'(g_q) - 21'($signed(zd[2*ZD_WIDTH*(ELEMENTS-1) +: 16])));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_first <= 1'b0;
      estimate_second <= 1'b0;
    end else begin
      estimate_first <= divide_step;
      estimate_second <= estimate_first;
    end
  end

  // pass vectors, held until the next slot
  for (genvar j = 0; j < ELEMENTS; j++) begin : g_zc
    assign zc[32*j +: 32] = {zd[2*ZD_WIDTH*j+ZD_WIDTH +: 16], zd[2*ZD_WIDTH*j +: 16]};
  end

  assign pass_vector = pass_type == PASS_DOWNDATE ? zc : g;

  assign pass_k = quotient_k;

endmodule
