`timescale 1ns/1ps

module xsim_tb;

  localparam realtime PERIOD = 7.142;
  localparam realtime REG_PERIOD = 20.0;
  localparam realtime REG_PHASE = 5.3;
  localparam int RESET_CYCLES = 20;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'bx;
  logic rst_reg_n = 1'bx;
  logic snap_valid = 1'b0;
  logic [191:0] snap_data = 'x;
  logic desc_valid = 1'b0;
  logic [35:0] desc_data = 'x;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire sym_valid;
  wire [39:0] sym_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  // functional mode, with chain and data inputs unknown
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
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (9'bx),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // control outputs, at every edge of either clock once both resets have acted
  // In a netlist with its chains stitched, scan_out is the last flop of a chain and no
  // control output in functional mode, so +chains leaves it out.
  bit checking = 1'b0;
  bit chains = $test$plusargs("chains");
  int errors = 0;
  int checks = 0;
  int symbols = 0;
  int lost = 0;
  always @(negedge clk or negedge clk_reg) begin
    if (checking) begin
      checks++;
      symbols += !clk && sym_valid === 1'b1;
      if ((^{sym_valid, reg_ack, chains ? 9'b0 : scan_out}) === 1'bx) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("FAIL at %0.1f ns: sym_valid %b reg_ack %b scan_out %b (rst_n %b, rst_reg_n %b)",
            $realtime, sym_valid, reg_ack, scan_out, rst_n, rst_reg_n);
        end
      end
    end
  end

  // four-phase access, with address, data and direction known only while requested
  // An acknowledge is due within 10 clk_reg cycles, so 64 marks a lost access.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : 'x;
    reg_req <= 1'b1;
    for (int cycle = 0; cycle < 64 && reg_ack !== 1'b1; cycle++) begin
      @(posedge clk_reg);
    end
    if (reg_ack !== 1'b1) begin
      lost++;
      $display("FAIL at %0.1f ns: no acknowledge of the access to 0x%h", $realtime, address);
    end
    @(posedge clk_reg);
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    for (int cycle = 0; cycle < 64 && reg_ack !== 1'b0; cycle++) begin
      @(posedge clk_reg);
    end
  endtask

  // snapshots every 80 cycles and one descriptor, all payloads unknown
  task automatic traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      snap_valid <= cycle % 80 == 0;
      desc_valid <= cycle % 80 >= 10 && cycle % 80 < 19;
      desc_data <= {2'd1, 4'(cycle % 80 - 10), 30'bx};
    end
    @(posedge clk);
    snap_valid <= 1'b0;
    desc_valid <= 1'b0;
    desc_data <= 'x;
  endtask

  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    // both resets from the start, clocks running
    #1 rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.3 rst_reg_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.1 rst_n = 1'b1;

    // enable with loading select 1, then traffic and reads
    access(1'b1, 8'h00, 32'h0000_0011);
    fork
      traffic(cycles);
      begin
        access(1'b0, 8'h04, 'x);
        access(1'b0, 8'h0c, 'x);
      end
    join

    // each reset alone, in traffic
    fork
      traffic(cycles / 2);
      begin
        repeat (40) @(posedge clk);
        #0.7 rst_reg_n = 1'b0;
        repeat (10) @(posedge clk);
        #0.9 rst_reg_n = 1'b1;
        repeat (40) @(posedge clk);
        #1.1 rst_n = 1'b0;
        repeat (10) @(posedge clk);
        #0.5 rst_n = 1'b1;
        access(1'b1, 8'h00, 32'h0000_0011);
      end
    join
    repeat (20) @(posedge clk);

    if (errors > 0 || lost > 0) begin
      $display("x check failed: %0d of %0d samples unknown, %0d accesses lost", errors, checks, lost);
      $fatal(1);
    end
    if (chains) begin
      $display("x check passed: %0d samples of sym_valid and reg_ack, %0d symbols", checks, symbols);
    end else begin
      $display("x check passed: %0d samples of sym_valid, reg_ack and scan_out, %0d symbols", checks, symbols);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog, %0d samples unknown", errors);
    $fatal(1);
  end

endmodule
