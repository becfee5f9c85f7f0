module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        boundary,
  input  logic [7:0]  written_count,
  input  logic        capture_buf,
  input  logic [3:0]  processed_valid,
  output logic        processed_buf,

  output logic [1:0]  slot_user,
  output logic        prepare,
  input  logic        g_ready,
  output logic        symbol_start,
  output logic [7:0]  symbol_index,
  input  logic        vectors_ready,
  output logic        window_done,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_type,
  output logic        cmd_ctx,
  output logic        cmd_first,
  output logic [7:0]  cmd_index,
  output logic        cmd_buf,
  input  logic        pass_done,
  input  logic [1:0]  pass_kind
);

  // the symbol of snapshot t in slot i is sampled at T + 384 + 2816 i + 8 t, and the
  // canceller and beamformer take 29 cycles from the timer match to that edge
  localparam logic [13:0] FIRST_FRAME = 14'd355;
  localparam logic [13:0] FRAME_CYCLES = 14'd8;
  localparam logic [13:0] GAP_CYCLES = 14'd776;
  localparam logic [13:0] EMPTY_DONE = 14'd382;
  localparam logic [13:0] LAST_SYMBOL = 14'd2423;
  localparam logic [13:0] SLOT_CYCLES = 14'd2816;

  localparam logic [1:0] PASS_BUILD = 2'd0;
  localparam logic [1:0] PASS_WEIGHTS = 2'd1;
  localparam logic [1:0] PASS_DOWNDATE = 2'd2;
  localparam logic [1:0] PASS_CORRECTION = 2'd3;

  logic        build_lag;
  logic [7:0]  build_next;
  logic        build_buffer;
  logic        build_ready;
  logic        window_built;
  logic        weights_pending;
  logic        downdate_pending;
  logic        correction_pending;
  logic        prepare_pending;
  logic        forming;
  logic        holding;
  logic        issue;

  logic        active;
  logic        starting;
  logic [13:0] timer;
  logic [13:0] done_time;
  logic [3:0]  remaining;
  logic [3:0]  others;
  logic        frames_active;
  logic [13:0] frame_time;
  logic [7:0]  frame_index;
  logic        wait_vectors;

  function automatic logic [1:0] lowest(input logic [2:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [13:0] last_symbol_time(input logic [3:0] mask);
    case (4'(mask[0]) + 4'(mask[1]) + 4'(mask[2]) + 4'(mask[3]))
      4'd0: return EMPTY_DONE;
      4'd1: return LAST_SYMBOL;
      4'd2: return LAST_SYMBOL + SLOT_CYCLES;
      4'd3: return LAST_SYMBOL + 14'd2 * SLOT_CYCLES;
      default: return LAST_SYMBOL + 14'd3 * SLOT_CYCLES;
    endcase
  endfunction

  // build passes follow capture; after a boundary the last passes of the old window still run
  assign build_buffer = build_lag ? !capture_buf : capture_buf;
  assign build_ready = build_lag || build_next < written_count;

  // engine commands, cancellation passes first; the next user's weights pass also goes
  // ahead of builds while its g is formed. The engine takes a command while a pass runs, so
  // the next one is ready when the loop closes.
  assign issue = !cmd_valid && cmd_ready;
  assign holding = prepare_pending || forming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_lag <= 1'b0;
      build_next <= '0;
      window_built <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_type <= PASS_BUILD;
      cmd_ctx <= 1'b0;
      cmd_first <= 1'b0;
      cmd_index <= '0;
      cmd_buf <= 1'b0;
      weights_pending <= 1'b0;
      downdate_pending <= 1'b0;
      correction_pending <= 1'b0;
    end else if (!enable) begin
      build_lag <= 1'b0;
      build_next <= '0;
      window_built <= 1'b0;
      cmd_valid <= 1'b0;
      weights_pending <= 1'b0;
      downdate_pending <= 1'b0;
      correction_pending <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      if (boundary) begin
        build_lag <= 1'b1;
        window_built <= 1'b0;
      end

      if (starting && processed_valid != '0) begin
        weights_pending <= 1'b1;
      end

      if (wait_vectors && vectors_ready) begin
        downdate_pending <= 1'b1;
        correction_pending <= 1'b1;
        weights_pending <= 1'b1;
      end

      if (issue) begin
        cmd_ctx <= processed_buf;
        cmd_buf <= processed_buf;
        cmd_first <= 1'b0;
        cmd_index <= '0;
        if (downdate_pending) begin
          cmd_valid <= 1'b1;
          cmd_type <= PASS_DOWNDATE;
          downdate_pending <= 1'b0;
        end else if (correction_pending) begin
          cmd_valid <= 1'b1;
          cmd_type <= PASS_CORRECTION;
          correction_pending <= 1'b0;
        end else if (weights_pending && g_ready && window_built && !prepare && !holding) begin
          cmd_valid <= 1'b1;
          cmd_type <= PASS_WEIGHTS;
          weights_pending <= 1'b0;
        end else if (build_ready && !holding) begin
          cmd_valid <= 1'b1;
          cmd_type <= PASS_BUILD;
          cmd_ctx <= build_buffer;
          cmd_buf <= build_buffer;
          cmd_first <= build_next == 8'd0;
          cmd_index <= build_next;
          build_next <= build_next + 8'd1;
          if (build_next == 8'd255) begin
            build_lag <= 1'b0;
            window_built <= 1'b1;
          end
        end
      end
    end
  end

  // window schedule from the boundary
  assign others = remaining & ~(4'd1 << slot_user);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      starting <= 1'b0;
      timer <= '0;
      done_time <= '0;
      processed_buf <= 1'b0;
      remaining <= '0;
      slot_user <= '0;
      prepare <= 1'b0;
      prepare_pending <= 1'b0;
      forming <= 1'b0;
      frames_active <= 1'b0;
      frame_time <= '0;
      frame_index <= '0;
      wait_vectors <= 1'b0;
      symbol_start <= 1'b0;
      symbol_index <= '0;
      window_done <= 1'b0;
    end else if (!enable) begin
      active <= 1'b0;
      starting <= 1'b0;
      processed_buf <= 1'b0;
      remaining <= '0;
      prepare <= 1'b0;
      prepare_pending <= 1'b0;
      forming <= 1'b0;
      frames_active <= 1'b0;
      wait_vectors <= 1'b0;
      symbol_start <= 1'b0;
      window_done <= 1'b0;
    end else begin
      prepare <= 1'b0;
      symbol_start <= 1'b0;
      window_done <= 1'b0;
      starting <= boundary;
      timer <= timer + 14'd1;

      if (boundary) begin
        active <= 1'b1;
        timer <= 14'd2;
        processed_buf <= !capture_buf;
        frames_active <= 1'b0;
        wait_vectors <= 1'b0;
      end

      // the descriptor banks swap one edge after the boundary, so the users are read one edge later
      if (starting) begin
        remaining <= processed_valid;
        slot_user <= lowest(processed_valid[2:0]);
        prepare <= processed_valid != '0;
        frames_active <= processed_valid != '0;
        frame_time <= FIRST_FRAME;
        frame_index <= '0;
        done_time <= last_symbol_time(processed_valid);
      end

      if (active && frames_active && timer == frame_time) begin
        symbol_start <= 1'b1;
        symbol_index <= frame_index;
        frame_index <= frame_index + 8'd1;
        if (frame_index == 8'd255) begin
          frame_time <= frame_time + GAP_CYCLES;
          frames_active <= others != '0;
          wait_vectors <= others != '0;
        end else begin
          frame_time <= frame_time + FRAME_CYCLES;
        end
      end

      // next user once the canceller has the channel estimate; its g replaces ec only
      // after the correction pass, so builds wait until the weights pass can go
      if (wait_vectors && vectors_ready) begin
        wait_vectors <= 1'b0;
        remaining <= others;
        slot_user <= lowest(others[2:0]);
        prepare_pending <= 1'b1;
      end

      // the next command may already be taken, so the finished pass is known by its own kind
      if (prepare_pending && pass_done && pass_kind == PASS_CORRECTION) begin
        prepare_pending <= 1'b0;
        prepare <= 1'b1;
        forming <= 1'b1;
      end

      if (forming && g_ready && !prepare) begin
        forming <= 1'b0;
      end

      if (active && timer == done_time && !starting) begin
        window_done <= 1'b1;
        active <= 1'b0;
      end
    end
  end

endmodule
