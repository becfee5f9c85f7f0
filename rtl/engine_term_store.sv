module engine_term_store (
  input  logic             clk,
  input  logic             test_enable,

  // pending terms of both contexts
  input  logic             write_ctx,
  input  logic             u_we,
  input  logic [2:0]       u_index,
  input  logic [31:0]      u_data,
  input  logic             t_we,
  input  logic [2:0]       t_index,
  input  logic [63:0]      t_data,

  // terms of one context for the lanes and the weights
  input  logic [47:0]      read_ctx,
  output logic [7:0][63:0] t_row,
  output logic [7:0][31:0] u_column
);

  // every entry is loaded once per pass, so each has its own clock gate
  logic [1:0][7:0][63:0] t_file;
  logic [1:0][7:0][31:0] u_file;

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic        t_clock;
      logic        u_clock;
      logic [63:0] t_entry;
      logic [31:0] u_entry;

      clock_gate u_t_gate (
        .clk         (clk),
        .enable      (t_we && write_ctx == 1'(c) && t_index == 3'(e)),
        .test_enable (test_enable),
        .gclk        (t_clock)
      );

      clock_gate u_u_gate (
        .clk         (clk),
        .enable      (u_we && write_ctx == 1'(c) && u_index == 3'(e)),
        .test_enable (test_enable),
        .gclk        (u_clock)
      );

      always_ff @(posedge t_clock) begin
        t_entry <= t_data;
      end

      always_ff @(posedge u_clock) begin
        u_entry <= u_data;
      end

      assign t_file[c][e] = t_entry;
      assign u_file[c][e] = u_entry;
    end
  end

  // a copy of the read context for each 16 bits of every entry
  for (genvar e = 0; e < 8; e++) begin : g_read
    for (genvar k = 0; k < 4; k++) begin : g_t_part
      assign t_row[e][16 * k +: 16] = read_ctx[4 * e + k] ? t_file[1][e][16 * k +: 16] : t_file[0][e][16 * k +: 16];
    end
    for (genvar k = 0; k < 2; k++) begin : g_u_part
      assign u_column[e][16 * k +: 16] = read_ctx[32 + 2 * e + k] ? u_file[1][e][16 * k +: 16] : u_file[0][e][16 * k +: 16];
    end
  end

endmodule
