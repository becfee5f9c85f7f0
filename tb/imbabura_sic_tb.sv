`timescale 1ns/1ps

module imbabura_sic_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int SYMBOL_DEPTH = 16384;
  localparam int WINDOW_LIMIT = 256;
  localparam realtime REG_PERIOD = 20.0;
  localparam realtime REG_PHASE = 5.3;
  localparam int RESET_EDGES = 16;
  localparam int WATCHDOG_CYCLES = 4000;

  localparam logic [7:0] KIND_SNAPSHOT = 8'h01;
  localparam logic [7:0] KIND_DESCRIPTOR = 8'h02;
  localparam logic [7:0] KIND_WRITE = 8'h10;
  localparam logic [7:0] KIND_READ = 8'h11;
  localparam logic [7:0] KIND_MAIN_RESET = 8'h20;
  localparam logic [7:0] KIND_REG_RESET = 8'h21;
  localparam logic [7:0] KIND_END = 8'hFF;

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_UPDATE_CYCLES = 8'h08;

  logic clk;
  logic rst_n;
  logic clk_reg;
  logic rst_reg_n;
  logic snap_valid;
  logic [191:0] snap_data;
  logic desc_valid;
  logic [35:0] desc_data;
  logic sym_valid;
  logic [39:0] sym_data;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  imbabura_sic dut (
    .clk (clk),
    .rst_n (rst_n),
    .clk_reg (clk_reg),
    .rst_reg_n (rst_reg_n),
    .snap_valid (snap_valid),
    .snap_data (snap_data),
    .desc_valid (desc_valid),
    .desc_data (desc_data),
    .sym_valid (sym_valid),
    .sym_data (sym_data),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  real period_ns;
  string test_name;
  int error_count;
  int error_limit;
  bit trace;
  int current_edge;
  int end_edge;
  bit released;

  logic [239:0] stimulus [STIM_DEPTH];
  logic [71:0] expected [SYMBOL_DEPTH + 1];
  logic [239:0] snapshot_events [$];
  logic [239:0] descriptor_events [$];
  logic [239:0] register_events [$];
  logic [239:0] main_reset_events [$];
  logic [239:0] reg_reset_events [$];
  int symbol_count;
  int symbol_index;
  int last_symbol_edge;

  // window figures
  int boundary_edge [$];
  int first_symbol_edge [WINDOW_LIMIT];
  int last_symbol_edge_of [WINDOW_LIMIT];
  int matched_symbols [WINDOW_LIMIT];
  bit window_failed [WINDOW_LIMIT];
  bit window_paced [WINDOW_LIMIT];
  int accepted_snapshots;
  int last_accepted_edge;

  // register master state
  bit master_busy;
  int next_ticket;
  int serving_ticket;
  int access_count;
  int register_pending;
  int master_resets;
  int acks_in_access;
  realtime last_main_release;
  realtime last_reg_release;
  realtime last_ack_rise;
  logic request_at_edge;
  int main_reset_edges;
  logic previous_ack;
  logic [31:0] previous_read_data;
  int previous_resets;
  int main_fall_edges;
  bit access_interrupted;
  bit early_acknowledge;
  bit interrupted_undone;

  function automatic int unsigned edge_of(input logic [239:0] item);
    return item[239:208];
  endfunction

  function automatic logic [7:0] kind_of(input logic [239:0] item);
    return item[207:200];
  endfunction

  // bit 71 marks a symbol that a disable next to it may drop
  function automatic int symbol_edge(input logic [71:0] item);
    return int'(item[70:40]);
  endfunction

  task automatic finish_fail();
    if (test_name == "workload")
      $display("FIGURE sustained_windows %0d", sustained_windows());
    $display("BENCH FAIL (%0d errors, test %s)", error_count, test_name);
    $error("imbabura_sic_tb: test %s failed", test_name);
    $finish;
  endtask

  // window of the symbols seen at an edge, from the boundaries so far
  function automatic int window_at(input int edge_number);
    int window;
    window = boundary_edge.size() - 1;
    while (window >= 0 && boundary_edge[window] >= edge_number)
      window--;
    return window;
  endfunction

  task automatic window_fail(input int edge_number, input string message);
    int window;
    window = window_at(edge_number);
    if (window >= 0 && window < WINDOW_LIMIT)
      window_failed[window] = 1'b1;
    fail(message);
  endtask

  // windows of four users, each snapshot 80 cycles after the one before, every symbol as expected
  function automatic int sustained_windows();
    int count;
    count = 0;
    foreach (boundary_edge[w])
      if (w < WINDOW_LIMIT && window_paced[w] && !window_failed[w] && matched_symbols[w] == 4 * 256)
        count++;
    return count;
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("error: edge %0d, %0t: %s", current_edge, $realtime, message);
    if (error_count >= error_limit)
      finish_fail();
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // case files
  task automatic load_case();
    string stim_name;
    string symbol_name;
    int file;
    int index;

    stim_name = {"tests/cases/", test_name, ".stim"};
    symbol_name = {"tests/cases/", test_name, ".sym"};
    file = $fopen(stim_name, "r");
    if (file == 0) begin
      fail({"cannot open ", stim_name});
      finish_fail();
    end
    $fclose(file);
    file = $fopen(symbol_name, "r");
    if (file == 0) begin
      fail({"cannot open ", symbol_name});
      finish_fail();
    end
    $fclose(file);

    for (int i = 0; i < STIM_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i <= SYMBOL_DEPTH; i++)
      expected[i] = '0;
    $readmemh(stim_name, stimulus);
    $readmemh(symbol_name, expected);

    end_edge = -1;
    index = 0;
    while (index < STIM_DEPTH && end_edge < 0) begin
      case (kind_of(stimulus[index]))
        KIND_SNAPSHOT: snapshot_events.push_back(stimulus[index]);
        KIND_DESCRIPTOR: descriptor_events.push_back(stimulus[index]);
        KIND_WRITE, KIND_READ: register_events.push_back(stimulus[index]);
        KIND_MAIN_RESET: main_reset_events.push_back(stimulus[index]);
        KIND_REG_RESET: reg_reset_events.push_back(stimulus[index]);
        KIND_END: end_edge = edge_of(stimulus[index]);
        default: begin
          fail($sformatf("stimulus line %0d has kind %02h", index, kind_of(stimulus[index])));
          finish_fail();
        end
      endcase
      if (index > 0 && edge_of(stimulus[index]) < edge_of(stimulus[index - 1]))
        fail($sformatf("stimulus line %0d is out of edge order", index));
      index++;
    end
    if (end_edge < 0) begin
      fail("stimulus has no end event");
      finish_fail();
    end
    foreach (main_reset_events[i])
      if (edge_of(main_reset_events[i]) == 0)
        fail("a main reset cannot start at edge 0");

    symbol_count = int'(expected[0]);
    if (symbol_count > SYMBOL_DEPTH) begin
      fail($sformatf("symbol count %0d is above %0d", symbol_count, SYMBOL_DEPTH));
      finish_fail();
    end
    for (int i = 1; i <= symbol_count; i++) begin
      if (symbol_edge(expected[i]) > end_edge)
        fail($sformatf("expected symbol %0d is after the end edge", i - 1));
      if (i > 1 && symbol_edge(expected[i]) <= symbol_edge(expected[i - 1]))
        fail($sformatf("expected symbol %0d is out of edge order", i - 1));
    end
    $display("case %s: %0d events, %0d symbols, end at edge %0d",
             test_name, index, symbol_count, end_edge);
  endtask

  // register master
  function automatic realtime latest(input realtime a, input realtime b);
    return (a > b) ? a : b;
  endfunction

  function automatic realtime ack_deadline(input realtime first_sample);
    realtime limit;

    limit = first_sample + 6 * REG_PERIOD;
    limit = latest(limit, last_main_release + 10 * REG_PERIOD);
    limit = latest(limit, last_reg_release + 9 * REG_PERIOD);
    limit = latest(limit, last_ack_rise + 10 * REG_PERIOD);
    return limit + REG_PERIOD / 2.0 + 0.5;
  endfunction

  task automatic bus_idle();
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = ADDRESS_CTRL;
    reg_wdata = 32'hFFFF_FFFF;
  endtask

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic acknowledged,
                                 output logic [31:0] read_data);
    int ticket;
    int reset_mark;
    realtime first_sample;

    acknowledged = 1'b0;
    read_data = '0;
    ticket = next_ticket++;
    @(posedge clk_reg);
    @(negedge clk_reg);
    while (ticket != serving_ticket || !rst_reg_n)
      @(negedge clk_reg);

    master_busy = 1'b1;
    acks_in_access = 0;
    access_interrupted = 1'b0;
    early_acknowledge = 1'b0;
    reset_mark = master_resets;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : ~data;
    reg_req = 1'b1;
    first_sample = $realtime + REG_PERIOD / 2.0;
    if (trace)
      $display("trace: %0t request %s %02h %08h", $realtime, write ? "write" : "read", address, data);

    forever begin
      @(negedge clk_reg);
      if (master_resets != reset_mark) begin
        if (trace)
          $display("trace: %0t ended by rst_reg_n", $realtime);
        break;
      end
      if (reg_ack) begin
        acknowledged = 1'b1;
        read_data = reg_rdata;
        if (trace)
          $display("trace: %0t acknowledge %08h", $realtime, read_data);
        break;
      end
      if (rst_n && $realtime > ack_deadline(first_sample)) begin
        fail($sformatf("no reg_ack for the %s of address %02h", write ? "write" : "read", address));
        bus_idle();
        break;
      end
    end

    // hold the request a little after reg_ack, so an early fall of reg_ack shows
    if (acknowledged) begin
      for (int i = 0; i < access_count % 3 && master_resets == reset_mark; i++)
        @(negedge clk_reg);
      if (master_resets == reset_mark)
        bus_idle();
      while (reg_ack && master_resets == reset_mark)
        @(negedge clk_reg);
    end
    if (access_interrupted) begin
      interrupted_undone = acknowledged && early_acknowledge;
      if (trace && interrupted_undone)
        $display("trace: %0t rst_n left the access acknowledged from before it", $realtime);
      else if (trace)
        $display("trace: %0t rst_n left the access to execute after it", $realtime);
    end
    access_count++;
    serving_ticket++;
    master_busy = 1'b0;
  endtask

  task automatic register_event(input logic [239:0] item);
    logic acknowledged;
    logic [31:0] read_data;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] mask;

    address = item[47:40];
    data = item[31:0];
    mask = item[95:64];
    // a read after an access that rst_n interrupted carries the value for each outcome
    if (item[128] && interrupted_undone)
      data = item[127:96];
    register_access(kind_of(item) == KIND_WRITE, address, data, acknowledged, read_data);
    if (kind_of(item) == KIND_READ && acknowledged && ((read_data ^ data) & mask) != 0)
      fail($sformatf("read of %02h (event at edge %0d) gave %08h, expected %08h under mask %08h",
                     address, edge_of(item), read_data, data, mask));
  endtask

  always @(negedge rst_reg_n) begin
    master_resets++;
    bus_idle();
  end

  always @(posedge rst_reg_n)
    last_reg_release = $realtime;

  always @(posedge rst_n)
    last_main_release = $realtime;

  always @(negedge rst_n) begin
    main_fall_edges = 0;
    if (master_busy)
      access_interrupted = 1'b1;
  end

  // register port rules
  always @(posedge clk_reg) begin
    request_at_edge = reg_req;
    main_reset_edges = rst_n ? 0 : main_reset_edges + 1;
    if (main_fall_edges < 1000)
      main_fall_edges++;
  end

  always @(negedge clk_reg) begin
    if (released) begin
      if (!rst_reg_n && reg_ack)
        fail("reg_ack is high while rst_reg_n is low");
      if (reg_ack && !previous_ack) begin
        last_ack_rise = $realtime - REG_PERIOD / 2.0;
        acks_in_access++;
        if (access_interrupted)
          early_acknowledge = main_fall_edges <= 2;
        if (!request_at_edge)
          fail("reg_ack rose without reg_req");
        // an acknowledge already in its synchronizer may still rise at the first two edges
        if (main_reset_edges > 2)
          fail("reg_ack rose while rst_n was low");
        if (!master_busy)
          fail("reg_ack rose with no access in flight");
        if (acks_in_access > 1)
          fail("one access was acknowledged twice");
      end
      if (!reg_ack && previous_ack && rst_reg_n && request_at_edge)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && previous_ack && !request_at_edge)
        fail("reg_ack did not fall at the first edge that sampled reg_req low");
      if (reg_rdata != previous_read_data && !(reg_ack && !previous_ack)
          && rst_reg_n && master_resets == previous_resets)
        fail("reg_rdata changed without a rise of reg_ack");
    end
    previous_ack = reg_ack;
    previous_read_data = reg_rdata;
    previous_resets = master_resets;
  end

  // symbols
  task automatic check_symbol(input int edge_number);
    logic [71:0] item;
    int window;

    if (sym_valid && !rst_n)
      fail("sym_valid is high while rst_n is low");
    if (sym_valid && last_symbol_edge >= 0 && edge_number - last_symbol_edge < 8)
      fail($sformatf("symbols %0d cycles apart", edge_number - last_symbol_edge));

    item = (symbol_index < symbol_count) ? expected[symbol_index + 1] : '0;
    window = window_at(edge_number);
    if (sym_valid) begin
      if (symbol_index < symbol_count && symbol_edge(item) == edge_number) begin
        if (sym_data != item[39:0])
          window_fail(edge_number, $sformatf("symbol %0d at edge %0d is %010h, expected %010h",
                                             symbol_index, edge_number, sym_data, item[39:0]));
        else if (window >= 0 && window < WINDOW_LIMIT)
          matched_symbols[window]++;
        symbol_index++;
      end else begin
        window_fail(edge_number, $sformatf("unexpected symbol %010h (user %0d, snapshot %0d) at edge %0d",
                                           sym_data, sym_data[39:38], sym_data[37:30], edge_number));
      end
      last_symbol_edge = edge_number;

      if (window >= 0 && window < WINDOW_LIMIT) begin
        if (first_symbol_edge[window] < 0)
          first_symbol_edge[window] = edge_number;
        last_symbol_edge_of[window] = edge_number;
      end
    end else if (symbol_index < symbol_count && symbol_edge(item) == edge_number) begin
      if (!item[71])
        window_fail(edge_number, $sformatf("missing symbol %0d (%010h) at edge %0d", symbol_index, item[39:0],
                                           edge_number));
      else if (trace)
        $display("trace: optional symbol %0d not presented at edge %0d", symbol_index, edge_number);
      symbol_index++;
    end
  endtask

  // window boundaries for the figures, from the acceptance rules
  task automatic count_snapshot(input int edge_number);
    int window;
    if (accepted_snapshots == 0 || edge_number - last_accepted_edge >= 80) begin
      window = boundary_edge.size();
      if (accepted_snapshots > 0 && edge_number - last_accepted_edge != 80 && window < WINDOW_LIMIT)
        window_paced[window] = 1'b0;
      accepted_snapshots++;
      last_accepted_edge = edge_number;
      if (accepted_snapshots % 256 == 0)
        boundary_edge.push_back(edge_number);
    end
  endtask

  task automatic report_figures();
    logic acknowledged;
    logic [31:0] update_cycles;
    int offset;
    int window_cycles;
    int windows;

    register_access(1'b0, ADDRESS_UPDATE_CYCLES, 32'h0, acknowledged, update_cycles);
    if (!acknowledged)
      fail("UPDATE_CYCLES could not be read");
    $display("FIGURE update_cycles %0d", update_cycles[7:0]);

    offset = -1;
    window_cycles = 0;
    windows = 0;
    foreach (boundary_edge[w]) begin
      if (w < WINDOW_LIMIT && first_symbol_edge[w] >= 0) begin
        windows++;
        if (offset < 0)
          offset = first_symbol_edge[w] - boundary_edge[w];
        else if (first_symbol_edge[w] - boundary_edge[w] != offset)
          fail($sformatf("window %0d has first-symbol offset %0d, window 0 has %0d",
                         w, first_symbol_edge[w] - boundary_edge[w], offset));
        if (last_symbol_edge_of[w] - boundary_edge[w] > window_cycles)
          window_cycles = last_symbol_edge_of[w] - boundary_edge[w];
      end
    end
    if (windows == 0)
      fail("no window emitted symbols");
    $display("FIGURE first_symbol_cycles %0d", offset);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE sustained_windows %0d", sustained_windows());
  endtask

  // watchdog
  initial begin
    wait (end_edge >= 0);
    @(posedge clk);
    #((end_edge + RESET_EDGES + WATCHDOG_CYCLES) * period_ns);
    fail("watchdog expired");
    finish_fail();
  end

  // sequencer
  initial begin
    int snapshot_pointer;
    int descriptor_pointer;
    int register_pointer;
    int main_reset_pointer;
    int reg_reset_pointer;

    error_count = 0;
    current_edge = -1;
    end_edge = -1;
    released = 1'b0;
    symbol_index = 0;
    last_symbol_edge = -1;
    accepted_snapshots = 0;
    last_accepted_edge = 0;
    master_busy = 1'b0;
    next_ticket = 0;
    serving_ticket = 0;
    access_count = 0;
    register_pending = 0;
    master_resets = 0;
    acks_in_access = 0;
    last_main_release = 0.0;
    last_reg_release = 0.0;
    last_ack_rise = 0.0;
    request_at_edge = 1'b0;
    main_reset_edges = 0;
    main_fall_edges = 1000;
    access_interrupted = 1'b0;
    early_acknowledge = 1'b0;
    interrupted_undone = 1'b0;
    previous_ack = 1'b0;
    previous_read_data = '0;
    previous_resets = 0;
    for (int w = 0; w < WINDOW_LIMIT; w++) begin
      first_symbol_edge[w] = -1;
      last_symbol_edge_of[w] = -1;
      matched_symbols[w] = 0;
      window_failed[w] = 1'b0;
      window_paced[w] = 1'b1;
    end

    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    snap_valid = 1'b0;
    snap_data = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bus_idle();

    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_fail();
    end
    load_case();

    // initial reset, released between edges
    repeat (RESET_EDGES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1'b1;

    snapshot_pointer = 0;
    descriptor_pointer = 0;
    register_pointer = 0;
    main_reset_pointer = 0;
    reg_reset_pointer = 0;
    for (int c = 0; c <= end_edge; c++) begin
      @(negedge clk);
      check_symbol(c);

      snap_valid = 1'b0;
      while (snapshot_pointer < snapshot_events.size() && edge_of(snapshot_events[snapshot_pointer]) == c) begin
        snap_valid = 1'b1;
        snap_data = snapshot_events[snapshot_pointer][191:0];
        count_snapshot(c);
        snapshot_pointer++;
      end
      desc_valid = 1'b0;
      while (descriptor_pointer < descriptor_events.size() && edge_of(descriptor_events[descriptor_pointer]) == c) begin
        desc_valid = 1'b1;
        desc_data = descriptor_events[descriptor_pointer][35:0];
        descriptor_pointer++;
      end

      @(posedge clk);
      current_edge = c;

      while (register_pointer < register_events.size() && edge_of(register_events[register_pointer]) == c) begin
        if (kind_of(register_events[register_pointer]) == KIND_WRITE
            && register_events[register_pointer][47:40] == ADDRESS_CTRL)
          accepted_snapshots = 0;
        register_pending++;
        fork
          automatic logic [239:0] item = register_events[register_pointer];
          begin
            register_event(item);
            register_pending--;
          end
        join_none
        register_pointer++;
      end

      // rst_n is low from just after edge c-1, so look one edge ahead
      while (main_reset_pointer < main_reset_events.size() && edge_of(main_reset_events[main_reset_pointer]) == c + 1) begin
        accepted_snapshots = 0;
        fork
          automatic int cycles = int'(main_reset_events[main_reset_pointer][15:0]);
          begin
            #1;
            if (trace)
              $display("trace: %0t rst_n low for %0d cycles", $realtime, cycles);
            rst_n = 1'b0;
            repeat (cycles) @(posedge clk);
            #1;
            rst_n = 1'b1;
          end
        join_none
        main_reset_pointer++;
      end

      while (reg_reset_pointer < reg_reset_events.size() && edge_of(reg_reset_events[reg_reset_pointer]) == c) begin
        fork
          automatic int cycles = int'(reg_reset_events[reg_reset_pointer][15:0]);
          begin
            #1;
            if (trace)
              $display("trace: %0t rst_reg_n low for %0d cycles", $realtime, cycles);
            rst_reg_n = 1'b0;
            #(cycles * REG_PERIOD);
            rst_reg_n = 1'b1;
          end
        join_none
        reg_reset_pointer++;
      end
    end

    snap_valid = 1'b0;
    desc_valid = 1'b0;
    if (symbol_index < symbol_count)
      fail($sformatf("%0d expected symbols were not seen", symbol_count - symbol_index));

    wait (register_pending == 0);
    if (test_name == "workload")
      report_figures();

    if (error_count > 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
