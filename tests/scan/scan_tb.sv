`timescale 1ns/1ps

module scan_tb;

  localparam realtime PERIOD = 50.0;
  localparam int TAIL = 64;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire sym_valid;
  wire [39:0] sym_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode, resets released, functional inputs unknown
  imbabura_sic dut (
    .clk (clk),
    .rst_n (1'b1),
    .clk_reg (clk_reg),
    .rst_reg_n (1'b1),
    .snap_valid (1'bx),
    .snap_data ({192{1'bx}}),
    .desc_valid (1'bx),
    .desc_data ({36{1'bx}}),
    .sym_valid (sym_valid),
    .sym_data (sym_data),
    .reg_req (1'bx),
    .reg_write (1'bx),
    .reg_addr (8'bx),
    .reg_wdata (32'bx),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (1'b1),
    .test_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // one maximal 16-bit sequence per chain, from its own seed
  // No shift of it matches itself over 16 bits, so a chain one flop longer or shorter,
  // or two flops in the wrong order, shows within 16 edges.
  logic [0:4095] pattern [9];
  initial begin
    for (int chain = 0; chain < 9; chain++) begin
      logic [15:0] state;
      state = 16'hace1 + 16'h1111 * chain;
      for (int index = 0; index < 4096; index++) begin
        pattern[chain][index] = state[15];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end
  end

  int lengths [9];
  int errors [9];
  int edges = 0;
  int longest;
  int total;

  task automatic fail(input int chain, input string message);
    errors[chain]++;
    if (errors[chain] <= REPORT_LIMIT) begin
      $display("FAIL %s", message);
    end
  endtask

  task automatic probe(input int chain, input int position, input logic value);
    int index;
    index = edges - 1 - position;
    if (index >= 0 && value !== pattern[chain][index]) begin
      fail(chain, $sformatf("chain %0d position %0d holds %b after %0d edges, not %b", chain, position, value, edges, pattern[chain][index]));
    end
  endtask

  initial begin
    $sdf_annotate("build/scan/flops.sdf", dut);
    `include "lengths.svh"
    longest = 0;
    for (int chain = 0; chain < 9; chain++) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // both clocks together, 50 ns
    for (int index = 0; index < longest + TAIL; index++) begin
      for (int chain = 0; chain < 9; chain++) begin
        scan_in[chain] = pattern[chain][index];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      clk_reg = 1'b1;
      edges++;
      #(PERIOD / 2);
      clk = 1'b0;
      clk_reg = 1'b0;

      // scan outputs
      for (int chain = 0; chain < 9; chain++) begin
        if (edges >= lengths[chain]) begin
          if (scan_out[chain] !== pattern[chain][edges - lengths[chain]]) begin
            fail(chain, $sformatf("scan_out[%0d] is %b after %0d edges, not %b", chain, scan_out[chain], edges, pattern[chain][edges - lengths[chain]]));
          end
        end else if (scan_out[chain] !== 1'bx) begin
          fail(chain, $sformatf("scan_out[%0d] is known after %0d edges, before the chain's %0d", chain, edges, lengths[chain]));
        end
      end

      // every flop at its place, once all chains are full
      if (edges >= longest && edges < longest + 16) begin
        `include "chains.svh"
      end
    end

    total = 0;
    for (int chain = 0; chain < 9; chain++) begin
      $display("chain %0d: %0d flops, %0d errors", chain, lengths[chain], errors[chain]);
      total += errors[chain];
    end
    if (total > 0) begin
      $display("scan shift failed");
      $fatal(1);
    end
    $display("scan shift passed after %0d edges", edges);
    $finish;
  end

endmodule
