`timescale 1ns / 1ps

module inverse_engine_tb;

  localparam real PERIOD = 7.142;
  localparam int MAX_PASSES = 4096;
  localparam int ELEMENTS = 36;
  localparam int TERM_SETTLE = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         enable = 1'b0;
  logic [1:0]   load_sel = 2'd1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_type = '0;
  logic         cmd_ctx = 1'b0;
  logic         cmd_first = 1'b0;
  logic [7:0]   cmd_index = '0;
  logic         cmd_buf = 1'b0;
  logic [255:0] cmd_vector = '0;
  logic [40:0]  cmd_k = '0;
  logic         snap_rd_req;
  logic         snap_rd_buf;
  logic [7:0]   snap_rd_addr;
  logic         snap_rd_gnt = 1'b0;
  logic         snap_rd_valid = 1'b0;
  logic [191:0] snap_rd_data = '0;
  logic         pass_done;
  logic         weights_valid;
  logic [255:0] weights_vec;
  logic [18:0]  weights_rs;
  logic [6:0]   weights_shift;
  logic         guard_event;
  logic         weight_zero_event;
  logic [7:0]   update_cycles_max;

  always #(PERIOD / 2) clk = !clk;

  inverse_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .enable_load       (1'b1),
    .enable_value      (enable),
    .load_sel          (load_sel),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_type          (cmd_type),
    .cmd_ctx           (cmd_ctx),
    .cmd_first         (cmd_first),
    .cmd_index         (cmd_index),
    .cmd_buf           (cmd_buf),
    .cmd_vector        (cmd_vector),
    .cmd_k             (cmd_k),
    .snap_rd_req       (snap_rd_req),
    .snap_rd_buf       (snap_rd_buf),
    .snap_rd_addr      (snap_rd_addr),
    .snap_rd_gnt       (snap_rd_gnt),
    .snap_rd_valid     (snap_rd_valid),
    .snap_rd_data      (snap_rd_data),
    .pass_done         (pass_done),
    .weights_valid     (weights_valid),
    .weights_vec       (weights_vec),
    .weights_rs        (weights_rs),
    .weights_shift     (weights_shift),
    .guard_event       (guard_event),
    .weight_zero_event (weight_zero_event),
    .update_cycles_max (update_cycles_max)
  );

  // case data
  logic [31:0]  count_word [1];
  logic [127:0] control [MAX_PASSES];
  logic [255:0] vectors [MAX_PASSES];
  logic [63:0]  elements [MAX_PASSES * ELEMENTS];
  logic [767:0] terms [MAX_PASSES];
  logic [191:0] snapshots [512];
  int           passes;
  string        directory;

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/engine";
    end
    $readmemh({directory, "/count.hex"}, count_word);
    passes = int'(count_word[0]);
    if (passes < 1 || passes > MAX_PASSES) begin
      $fatal(1, "bad pass count %0d in %s", passes, directory);
    end
    $readmemh({directory, "/control.hex"}, control, 0, passes - 1);
    $readmemh({directory, "/vector.hex"}, vectors, 0, passes - 1);
    $readmemh({directory, "/elements.hex"}, elements, 0, passes * ELEMENTS - 1);
    $readmemh({directory, "/term.hex"}, terms, 0, passes - 1);
    $readmemh({directory, "/snapshots.hex"}, snapshots);
  end

  function automatic logic [40:0] field_k(input logic [127:0] word);
    return word[40:0];
  endfunction

  // cycle counter and error count
  int cycle = 0;
  int errors = 0;
  int error_limit = 20;

  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // no output is unknown after reset, nor the weights while valid (meaningful in a four-state
  // simulator)
  always @(negedge clk) begin
    if (cycle > 0 && rst_n && ($isunknown({cmd_ready, snap_rd_req, snap_rd_buf, snap_rd_addr, pass_done, weights_valid,
                              guard_event, weight_zero_event, update_cycles_max})
                               || (weights_valid && $isunknown({weights_vec, weights_rs, weights_shift})))) begin
      fail("an output is unknown");
    end
  end

  // snapshot read port: random grant, data exactly two cycles after the grant
  logic [1:0] grant_history = '0;
  logic [8:0] address_history [2];

  always @(negedge clk) begin
    logic grant;
    grant = snap_rd_req && ($urandom_range(0, 2) == 0);
    snap_rd_valid = grant_history[1];
    snap_rd_data = grant_history[1] ? snapshots[address_history[1]] : {6{$urandom()}};
    grant_history = {grant_history[0], grant};
    address_history[1] = address_history[0];
    address_history[0] = {snap_rd_buf, snap_rd_addr};
    snap_rd_gnt = grant;
  end

  // checker state, shared with the driver
  int   check_index = 0;
  int   done_count = 0;
  int   last_done_cycle = -1000;
  logic written [ELEMENTS];
  int   written_count = 0;
  int   write_copy = -1;
  int   read_copy = -1;
  int   first_read [MAX_PASSES];
  int   taken_cycle [MAX_PASSES];
  int   term_check_index = -1;
  int   term_check_cycle = 0;

  task automatic clear_pass();
    for (int e = 0; e < ELEMENTS; e++) begin
      written[e] = 1'b0;
    end
    written_count = 0;
    write_copy = -1;
    read_copy = -1;
  endtask

  initial begin
    clear_pass();
    for (int n = 0; n < MAX_PASSES; n++) begin
      first_read[n] = -1;
      taken_cycle[n] = -1;
    end
  end

  // bank ports
  task automatic bank_access(input int copy, input int bank, input logic en, input logic we,
                             input logic [5:0] addr, input logic [63:0] data);
    int e;
    logic [127:0] word;
    if (!en || check_index >= passes) begin
      return;
    end
    word = control[check_index];
    e = 2 * int'(addr[4:0]) + bank;
    if (addr[5] != word[51] || addr[4:0] > 5'd17) begin
      fail($sformatf("pass %0d: bank %0d address %0d outside context %0d", check_index, bank, addr, word[51]));
      return;
    end
    if (!we) begin
      if (word[50]) begin
        fail($sformatf("pass %0d: pass 0 reads the inverse", check_index));
      end
      if (read_copy >= 0 && read_copy != copy) begin
        fail($sformatf("pass %0d: reads from both copies", check_index));
      end
      read_copy = copy;
      if (first_read[check_index] < 0) begin
        first_read[check_index] = cycle;
      end
      return;
    end
    if (write_copy >= 0 && write_copy != copy) begin
      fail($sformatf("pass %0d: writes to both copies", check_index));
    end
    write_copy = copy;
    if (written[e]) begin
      fail($sformatf("pass %0d: element %0d written twice", check_index, e));
    end
    written[e] = 1'b1;
    written_count++;
    if (data !== elements[check_index * ELEMENTS + e]) begin
      fail($sformatf("pass %0d (%0d, ctx %0d): element %0d is %016h, expected %016h", check_index,
                     word[53:52], word[51], e, data, elements[check_index * ELEMENTS + e]));
    end
  endtask

  // pass results
  logic [63:0] t_peek [2][8];
  logic [31:0] u_peek [2][8];

  for (genvar c = 0; c < 2; c++) begin : g_peek_ctx
    for (genvar e = 0; e < 8; e++) begin : g_peek_entry
      assign t_peek[c][e] = dut.u_term_store.g_ctx[c].g_entry[e].t_entry;
      assign u_peek[c][e] = dut.u_term_store.g_ctx[c].g_entry[e].u_entry;
    end
  end

  task automatic finish_pass();
    logic [127:0] word;
    logic [767:0] term;
    int           n;
    if (rst_n && enable && (pass_done || weights_valid || guard_event || weight_zero_event)) begin
      n = check_index;
      if (!pass_done || n >= passes) begin
        fail("result strobe without pass_done, or an extra pass");
      end else begin
        word = control[n];
        term = terms[n];
        if (written_count != ELEMENTS) begin
          fail($sformatf("pass %0d: %0d elements written", n, written_count));
        end
        if (guard_event !== word[56]) begin
          fail($sformatf("pass %0d: guard_event %0b, expected %0b", n, guard_event, word[56]));
        end
        if (weight_zero_event !== word[57]) begin
          fail($sformatf("pass %0d: weight_zero_event %0b, expected %0b", n, weight_zero_event, word[57]));
        end
        if (weights_valid !== (word[53:52] == 2'd1)) begin
          fail($sformatf("pass %0d: weights_valid %0b", n, weights_valid));
        end
        if (weights_valid && weights_vec !== term[767:512]) begin
          fail($sformatf("pass %0d: weights_vec %064h, expected %064h", n, weights_vec, term[767:512]));
        end
        if (weights_valid && (weights_rs !== word[86:68] || weights_shift !== word[93:87])) begin
          fail($sformatf("pass %0d: rs %0d shift %0d, expected %0d %0d", n, weights_rs, weights_shift,
                         word[86:68], word[93:87]));
        end
        done_count++;
        last_done_cycle = cycle;
        term_check_index = n;
        term_check_cycle = cycle + TERM_SETTLE;
        clear_pass();
        check_index = n + 1;
      end
    end
  endtask

  // a pass ends before the next one reads, and the next pass reads in the cycle of pass_done
  always @(negedge clk) begin
    finish_pass();
    if (rst_n && enable) begin
      bank_access(0, 0, dut.u_inv_x0.enable, dut.u_inv_x0.write, dut.u_inv_x0.addr, dut.u_inv_x0.wdata);
      bank_access(0, 1, dut.u_inv_x1.enable, dut.u_inv_x1.write, dut.u_inv_x1.addr, dut.u_inv_x1.wdata);
      bank_access(1, 0, dut.u_inv_y0.enable, dut.u_inv_y0.write, dut.u_inv_y0.addr, dut.u_inv_y0.wdata);
      bank_access(1, 1, dut.u_inv_y1.enable, dut.u_inv_y1.write, dut.u_inv_y1.addr, dut.u_inv_y1.wdata);
      if (read_copy >= 0 && write_copy >= 0 && read_copy == write_copy) begin
        fail($sformatf("pass %0d: reads and writes the same copy", check_index));
      end
    end
  end

  // pending term of the finished pass, once the tail has written all of it
  always @(negedge clk) begin
    logic [127:0] word;
    logic [767:0] term;
    int           c;
    if (rst_n && enable && term_check_index >= 0 && cycle == term_check_cycle) begin
      word = control[term_check_index];
      term = terms[term_check_index];
      c = int'(word[51]);
      if (dut.pending_valid[c] !== word[58]) begin
        fail($sformatf("pass %0d: pending term valid %0b, expected %0b", term_check_index, dut.pending_valid[c], word[58]));
      end
      for (int e = 0; e < 8; e++) begin
        if (u_peek[c][e] !== term[512 + 32 * e +: 32]) begin
          fail($sformatf("pass %0d: u(%0d) %08h, expected %08h", term_check_index, e, u_peek[c][e], term[512 + 32 * e +: 32]));
        end
        if (word[58] && t_peek[c][e] !== term[64 * e +: 64]) begin
          fail($sformatf("pass %0d: t(%0d) %016h, expected %016h", term_check_index, e, t_peek[c][e], term[64 * e +: 64]));
        end
      end
    end
  end

  // driver
  int idle_gaps = 0;

  task automatic toggle_enable(input logic [1:0] next_load);
    while (check_index < passes && done_count > 0 && cycle < last_done_cycle + TERM_SETTLE + 2) begin
      @(negedge clk);
    end
    enable = 1'b0;
    repeat (4) @(negedge clk);
    load_sel = next_load;
    enable = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // reset asserts asynchronously, before the first clock edge
  initial begin
    #1;
    rst_n = 1'b0;
  end

  initial begin
    int n;
    logic [127:0] word;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    load_sel = control[0][55:54];
    enable = 1'b1;
    repeat (2) @(negedge clk);

    for (n = 0; n < passes; n++) begin
      word = control[n];
      if (word[59] || word[60]) begin
        while (check_index < n) begin
          @(negedge clk);
        end
      end
      if (word[59]) begin
        toggle_enable(word[55:54]);
      end
      if (load_sel != word[55:54]) begin
        $fatal(1, "pass %0d changes LOAD_SEL without an abort", n);
      end
      if ($urandom_range(0, 9) == 0) begin
        idle_gaps++;
        repeat ($urandom_range(1, 120)) @(negedge clk);
      end
      cmd_valid = 1'b1;
      cmd_type = word[53:52];
      cmd_ctx = word[51];
      cmd_first = word[50];
      cmd_index = word[48:41];
      cmd_buf = word[49];
      cmd_k = field_k(word);
      cmd_vector = (word[53:52] == 2'd0) ? {8{$urandom()}} : vectors[n];
      while (!cmd_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      taken_cycle[n] = cycle;
      cmd_valid = 1'b0;
      cmd_vector = {8{$urandom()}};
      cmd_k = {$urandom(), $urandom()};
      if (word[60]) begin
        repeat (int'(word[67:61])) @(negedge clk);
        if (check_index != n) begin
          $fatal(1, "abort of pass %0d would cut another pass", n);
        end
        enable = 1'b0;
        @(negedge clk);
        clear_pass();
        check_index = n + 1;
        repeat (3) @(negedge clk);
        enable = 1'b1;
        repeat (2) @(negedge clk);
      end
    end

    while (check_index < passes) begin
      @(negedge clk);
      if (cycle > last_done_cycle + 400) begin
        fail($sformatf("no pass_done for pass %0d", check_index));
        break;
      end
    end
    repeat (TERM_SETTLE + 4) @(negedge clk);

    begin
      int loop_min;
      int loop_max;
      int pairs;
      loop_min = 1000;
      loop_max = 0;
      pairs = 0;
      for (int k = 1; k < passes; k++) begin
        if (first_read[k] >= 0 && first_read[k - 1] >= 0 && taken_cycle[k] < first_read[k - 1] + 60) begin
          pairs++;
          if (first_read[k] - first_read[k - 1] < loop_min) begin
            loop_min = first_read[k] - first_read[k - 1];
          end
          if (first_read[k] - first_read[k - 1] > loop_max) begin
            loop_max = first_read[k] - first_read[k - 1];
          end
        end
      end
      $display("FIGURE update_cycles %0d", update_cycles_max);
      $display("FIGURE engine_read_to_read %0d..%0d over %0d back-to-back passes", loop_min, loop_max, pairs);
      $display("%0d passes, %0d completed, %0d idle gaps, %0d cycles", passes, done_count, idle_gaps, cycle);
      if (update_cycles_max > 8'd72) begin
        fail($sformatf("update loop %0d over 72 cycles", update_cycles_max));
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $display("FAIL timeout");
    $finish;
  end

endmodule
