module inverse_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable_load,
  input  logic         enable_value,
  input  logic [1:0]   load_sel,

  // pass command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_type,
  input  logic         cmd_ctx,
  input  logic         cmd_first,
  input  logic [7:0]   cmd_index,
  input  logic         cmd_buf,
  input  logic [255:0] cmd_vector,
  input  logic [40:0]  cmd_k,

  // snapshot read port
  output logic         snap_rd_req,
  output logic         snap_rd_buf,
  output logic [7:0]   snap_rd_addr,
  input  logic         snap_rd_gnt,
  input  logic         snap_rd_valid,
  input  logic [191:0] snap_rd_data,

  // pass results
  output logic         pass_done,
  output logic [1:0]   pass_kind,
  output logic         weights_valid,
  output logic [255:0] weights_vec,
  output logic [18:0]  weights_rs,
  output logic [6:0]   weights_shift,
  output logic         guard_event,
  output logic         weight_zero_event,
  output logic [7:0]   update_cycles_max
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
  localparam logic [1:0] KIND_DOWNDATE = 2'd2;
  localparam logic [1:0] KIND_CORRECTION = 2'd3;

  // command register
  // a command is taken once the running pass no longer needs its fields; its vector and K are
  // last read in the cycle s_ready is high, and the tail keeps copies of the rest
  logic        held;
  logic        vector_ready;
  logic        active;
  logic        operands_free;
  logic        take;
  logic        go;
  logic        term_done;
  logic        weights_hold;
  logic [1:0]  kind;
  logic        ctx;
  logic        first;
  logic [40:0] k_value;
  logic        command_clock;

  assign cmd_ready = !held && (!active || operands_free);
  assign take = cmd_valid && cmd_ready && enable;
  assign go = enable && held && vector_ready && (!active || (term_done && !weights_hold));

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_BUILD;
      ctx <= 1'b0;
      first <= 1'b0;
      k_value <= '0;
      snap_rd_buf <= 1'b0;
      snap_rd_addr <= '0;
    end else begin
      kind <= cmd_type;
      ctx <= cmd_ctx;
      first <= cmd_first;
      k_value <= cmd_k;
      snap_rd_buf <= cmd_buf;
      snap_rd_addr <= cmd_index;
    end
  end

  // snapshot fetch for build passes
  logic [1:0] grant_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      vector_ready <= 1'b0;
      snap_rd_req <= 1'b0;
      grant_delay <= '0;
    end else if (!enable) begin
      held <= 1'b0;
      vector_ready <= 1'b0;
      snap_rd_req <= 1'b0;
      grant_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[0], snap_rd_req && snap_rd_gnt};
      if (snap_rd_req && snap_rd_gnt) begin
        snap_rd_req <= 1'b0;
      end
      if (grant_delay[1]) begin
        vector_ready <= 1'b1;
      end
      if (take) begin
        held <= 1'b1;
        snap_rd_req <= cmd_type == KIND_BUILD;
        vector_ready <= cmd_type != KIND_BUILD;
      end
      if (go) begin
        held <= 1'b0;
        vector_ready <= 1'b0;
      end
    end
  end

  // vector v; a build pass forms x << 4 from the snapshot
  logic [7:0][31:0] v;
  logic [255:0]     snapshot_vector;
  logic             vector_load;
  logic             vector_clock;

  for (genvar j = 0; j < 8; j++) begin : g_snapshot
    assign snapshot_vector[32 * j +: 32] = {snap_rd_data[24 * j + 12 +: 12], 4'd0, snap_rd_data[24 * j +: 12], 4'd0};
  end

  assign vector_load = (take && cmd_type != KIND_BUILD) || (grant_delay[1] && enable);

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (test_enable),
    .gclk        (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    v <= grant_delay[1] ? snapshot_vector : cmd_vector;
  end

  // pass control and context state
  logic       pass_copy;
  logic [1:0] copy;
  logic [1:0] pending_valid;
  logic [1:0] guarded;
  logic [7:0] cycles;
  logic [1:0] apply;
  logic [1:0] pending_valid_next;
  logic       decided;
  logic [1:0] term_kind;
  logic       term_ctx;
  logic       forms;
  logic       guard_hit;
  logic       s_ready;

  // The pending term is applied when the context has one and the pass is not a first one. Each
  // lane has its own kept register of that, loaded from the next command fields and flags, so
  // that the flag reaches its operand gates without a decode in front.
  always_comb begin
    pending_valid_next = pending_valid;
    if (!enable) begin
      pending_valid_next = '0;
    end else if (decided) begin
      pending_valid_next[term_ctx] = forms;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= '0;
    end else if (take) begin
      apply <= {2{pending_valid_next[cmd_ctx] && !cmd_first}};
    end else begin
      apply <= {2{pending_valid_next[ctx] && !first}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      operands_free <= 1'b0;
      pass_copy <= 1'b0;
      copy <= '0;
      pending_valid <= '0;
      guarded <= '0;
      cycles <= '0;
    end else if (!enable) begin
      active <= 1'b0;
      operands_free <= 1'b0;
      pending_valid <= '0;
      guarded <= '0;
      cycles <= '0;
    end else begin
      if (go) begin
        active <= 1'b1;
        operands_free <= 1'b0;
        pass_copy <= copy[ctx];
        copy[ctx] <= !copy[ctx];
        cycles <= '0;
        if (first) begin
          guarded[ctx] <= 1'b0;
        end
      end else begin
        if (term_done) begin
          active <= 1'b0;
        end
        if (active && cycles != 8'hff) begin
          cycles <= cycles + 8'd1;
        end
      end
      if (s_ready) begin
        operands_free <= 1'b1;
      end
      if (decided) begin
        pending_valid[term_ctx] <= forms;
        if (term_kind == KIND_DOWNDATE) begin
          guarded[term_ctx] <= guard_hit;
        end else if (term_kind == KIND_CORRECTION) begin
          guarded[term_ctx] <= 1'b0;
        end
      end
    end
  end

  // update loop: from the first read of a pass, one cycle before its slot 0, to the first read
  // that the next pass could make, in the cycle of term_done
  logic [7:0] loop_cycles;

  assign loop_cycles = (cycles == 8'hff) ? 8'hff : cycles + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles_max <= '0;
    end else if (term_done && loop_cycles > update_cycles_max) begin
      update_cycles_max <= loop_cycles;
    end
  end

  // pending terms
  logic [7:0][63:0] t_row;
  logic [7:0][31:0] u_column;
  logic             u_we;
  logic [2:0]       u_we_index;
  logic [31:0]      u_data;
  logic             t_we;
  logic [2:0]       t_we_index;
  logic [63:0]      t_data;
  logic             term_weights;
  logic             weight_zero;
  logic [18:0]      rs;
  logic [6:0]       shy;

  // the weights are read through the lanes' port in the cycle of term_done, so a pass on the
  // other context starts a cycle later. The port's context is registered in 48 kept copies,
  // one for each 16 bits of every entry, so that none drives a buffer tree (run r22: ten
  // copies of 64 and 128 loads put 1.1 ns of buffers ahead of the store's select).
  logic        term_finishing;
  logic [47:0] read_ctx;

  assign weights_hold = term_weights && term_ctx != ctx;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ctx <= '0;
    end else if (term_finishing && term_weights) begin
      read_ctx <= {48{term_ctx}};
    end else begin
      read_ctx <= {48{take ? cmd_ctx : ctx}};
    end
  end

  engine_term_store u_term_store (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_ctx    (term_ctx),
    .u_we         (u_we),
    .u_index      (u_we_index),
    .u_data       (u_data),
    .t_we         (t_we),
    .t_index      (t_we_index),
    .t_data       (t_data),
    .read_ctx     (read_ctx),
    .t_row        (t_row),
    .u_column     (u_column)
  );

  assign weights_vec = u_column;

  // the gain is held in the term until its next pass reaches tick 8
  assign weights_rs = rs;
  assign weights_shift = shy;

  // lanes and banks: lane l reads bank l of the current copy and writes bank l of the other
  logic [1:0]        lane_rd_en;
  logic [1:0][4:0]   lane_rd_word;
  logic [1:0][63:0]  lane_rd_data;
  logic [1:0]        lane_wr_en;
  logic [1:0][4:0]   lane_wr_word;
  logic [1:0][63:0]  lane_wr_data;
  logic [1:0]        lane_issue_valid;
  logic [1:0][7:0]   lane_issue_target;
  logic [1:0]        lane_acc_valid;
  logic [1:0][7:0]   lane_acc_target;
  logic [1:0][51:0]  lane_acc_re_sum;
  logic [1:0][51:0]  lane_acc_re_carry;
  logic [1:0][51:0]  lane_acc_im_sum;
  logic [1:0][51:0]  lane_acc_im_carry;
  logic [1:0][3:0]   lane_acc_pending;
  logic              read_copy;
  logic [1:0]        x_write;
  logic [1:0]        y_write;
  logic [1:0]        x_enable;
  logic [1:0]        y_enable;
  logic [1:0][5:0]   x_addr;
  logic [1:0][5:0]   y_addr;
  logic [1:0][63:0]  x_rdata;
  logic [1:0][63:0]  y_rdata;

  // the first read comes with go, before pass_copy is loaded
  assign read_copy = go ? copy[ctx] : pass_copy;

  // copies of pass_copy for the read data, one for each half word of each lane
  logic [1:0][1:0] data_copy;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_copy <= '0;
    end else if (go) begin
      data_copy <= {4{copy[ctx]}};
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    engine_lane #(
      .LANE (1'(l))
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable_load  (enable_load),
      .enable_value (enable_value),
      .go           (go),
      .first        (first),
      .apply        (apply[l]),
      .t_row        (t_row),
      .u_column     (u_column),
      .v            (v),
      .rd_en        (lane_rd_en[l]),
      .rd_word      (lane_rd_word[l]),
      .rd_data      (lane_rd_data[l]),
      .wr_en        (lane_wr_en[l]),
      .wr_word      (lane_wr_word[l]),
      .wr_data      (lane_wr_data[l]),
      .issue_valid  (lane_issue_valid[l]),
      .issue_target (lane_issue_target[l]),
      .acc_valid    (lane_acc_valid[l]),
      .acc_target   (lane_acc_target[l]),
      .acc_re_sum   (lane_acc_re_sum[l]),
      .acc_re_carry (lane_acc_re_carry[l]),
      .acc_im_sum   (lane_acc_im_sum[l]),
      .acc_im_carry (lane_acc_im_carry[l]),
      .acc_pending  (lane_acc_pending[l])
    );

    assign x_write[l] = lane_wr_en[l] && pass_copy;
    assign y_write[l] = lane_wr_en[l] && !pass_copy;
    assign x_enable[l] = x_write[l] || (lane_rd_en[l] && !read_copy);
    assign y_enable[l] = y_write[l] || (lane_rd_en[l] && read_copy);
    assign x_addr[l] = {ctx, x_write[l] ? lane_wr_word[l] : lane_rd_word[l]};
    assign y_addr[l] = {ctx, y_write[l] ? lane_wr_word[l] : lane_rd_word[l]};
    assign lane_rd_data[l][63:32] = data_copy[l][1] ? y_rdata[l][63:32] : x_rdata[l][63:32];
    assign lane_rd_data[l][31:0] = data_copy[l][0] ? y_rdata[l][31:0] : x_rdata[l][31:0];
  end

  sram_64x64 u_inv_x0 (
    .clk    (clk),
    .enable (x_enable[0]),
    .write  (x_write[0]),
    .addr   (x_addr[0]),
    .wdata  (lane_wr_data[0]),
    .rdata  (x_rdata[0])
  );

  sram_64x64 u_inv_x1 (
    .clk    (clk),
    .enable (x_enable[1]),
    .write  (x_write[1]),
    .addr   (x_addr[1]),
    .wdata  (lane_wr_data[1]),
    .rdata  (x_rdata[1])
  );

  sram_64x64 u_inv_y0 (
    .clk    (clk),
    .enable (y_enable[0]),
    .write  (y_write[0]),
    .addr   (y_addr[0]),
    .wdata  (lane_wr_data[0]),
    .rdata  (y_rdata[0])
  );

  sram_64x64 u_inv_y1 (
    .clk    (clk),
    .enable (y_enable[1]),
    .write  (y_write[1]),
    .addr   (y_addr[1]),
    .wdata  (lane_wr_data[1]),
    .rdata  (y_rdata[1])
  );

  // accumulators, finalize and s
  logic               s_last;
  logic [5:0]         b;
  logic [2:0]         read_index;
  logic               early_row;
  logic signed [35:0] read_q_re;
  logic signed [35:0] read_q_im;
  logic signed [35:0] early_q_re;
  logic signed [35:0] early_q_im;
  logic               s_start;
  logic               product_valid_next;
  logic               s_start_next;
  logic [35:0]        product_q;
  logic [15:0]        product_v;

  engine_accumulator u_accumulator (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .enable_load        (enable_load),
    .enable_value       (enable_value),
    .go                 (go),
    .v                  (v),
    .lane0_issue_valid  (lane_issue_valid[0]),
    .lane0_issue_target (lane_issue_target[0]),
    .lane1_issue_valid  (lane_issue_valid[1]),
    .lane1_issue_target (lane_issue_target[1]),
    .lane0_valid        (lane_acc_valid[0]),
    .lane0_target       (lane_acc_target[0]),
    .lane0_re_sum       (lane_acc_re_sum[0]),
    .lane0_re_carry     (lane_acc_re_carry[0]),
    .lane0_im_sum       (lane_acc_im_sum[0]),
    .lane0_im_carry     (lane_acc_im_carry[0]),
    .lane0_pending      (lane_acc_pending[0]),
    .lane1_valid        (lane_acc_valid[1]),
    .lane1_target       (lane_acc_target[1]),
    .lane1_re_sum       (lane_acc_re_sum[1]),
    .lane1_re_carry     (lane_acc_re_carry[1]),
    .lane1_im_sum       (lane_acc_im_sum[1]),
    .lane1_im_carry     (lane_acc_im_carry[1]),
    .lane1_pending      (lane_acc_pending[1]),
    .s_last             (s_last),
    .s_ready            (s_ready),
    .b                  (b),
    .s_start            (s_start),
    .product_valid_next (product_valid_next),
    .s_start_next       (s_start_next),
    .product_q          (product_q),
    .product_v          (product_v),
    .read_index         (read_index),
    .read_q_re          (read_q_re),
    .read_q_im          (read_q_im),
    .early_row          (early_row),
    .early_q_re         (early_q_re),
    .early_q_im         (early_q_im)
  );

  // denominator, reciprocal, u and t
  engine_term u_term (
    .clk                  (clk),
    .rst_n                (rst_n),
    .enable_load          (enable_load),
    .enable_value         (enable_value),
    .load_sel             (load_sel),
    .s_last               (s_last),
    .s_ready              (s_ready),
    .b                    (b),
    .kind                 (kind),
    .ctx                  (ctx),
    .k_value              (k_value),
    .guarded              (guarded[ctx]),
    .s_start              (s_start),
    .s_start_next         (s_start_next),
    .s_product_valid_next (product_valid_next),
    .s_product_q          (product_q),
    .s_product_v          (product_v),
    .read_index           (read_index),
    .read_q_re            (read_q_re),
    .read_q_im            (read_q_im),
    .early_row            (early_row),
    .early_q_re           (early_q_re),
    .early_q_im           (early_q_im),
    .decided              (decided),
    .term_kind            (term_kind),
    .term_ctx             (term_ctx),
    .forms                (forms),
    .guard_hit            (guard_hit),
    .u_we                 (u_we),
    .u_we_index           (u_we_index),
    .u_data               (u_data),
    .t_we                 (t_we),
    .t_we_index           (t_we_index),
    .t_data               (t_data),
    .finishing            (term_finishing),
    .done                 (term_done),
    .weights              (term_weights),
    .weight_zero          (weight_zero),
    .rs                   (rs),
    .shy                  (shy)
  );

  assign pass_done = term_done;
  assign pass_kind = term_kind;
  assign weights_valid = term_done && term_weights;
  assign guard_event = term_done && guard_hit;
  assign weight_zero_event = term_done && weight_zero;

endmodule
