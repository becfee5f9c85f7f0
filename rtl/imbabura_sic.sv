module imbabura_sic (
  input  logic         clk,
  // the register port also samples rst_n as data, through its own synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         snap_valid,
  input  logic [191:0] snap_data,
  input  logic         desc_valid,
  input  logic [35:0]  desc_data,
  output logic         sym_valid,
  output logic [39:0]  sym_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // the scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int LANES = 2;
  localparam int FIRST_SYMBOL = 384;

  logic         core_rst_n;
  logic         enable;
  logic         enable_load;
  logic         enable_value;
  logic [1:0]   load_sel;

  logic         snap_overrun;
  logic         boundary;
  logic [7:0]   written_count;
  logic         capture_buf;
  logic         processed_buf;
  logic         proc_enable;
  logic         proc_write;
  logic [7:0]   proc_addr;
  logic [191:0] proc_wdata;
  logic [191:0] proc_rdata;
  logic [23:0]  proc_element_a;
  logic [23:0]  proc_element_b;

  logic         snap_rd_req;
  logic         snap_rd_buf;
  logic [7:0]   snap_rd_addr;
  logic         snap_rd_gnt;
  logic         snap_rd_valid;
  logic [191:0] snap_rd_data;

  logic         desc_partial;
  logic [3:0]   processed_valid;
  logic [191:0] user_channel;
  logic [11:0]  user_amplitude;
  logic [1:0]   user_modulation;

  logic [1:0]   slot_user;
  logic         prepare;
  logic         g_ready;
  logic         symbol_start;
  logic [7:0]   symbol_index;
  logic         vectors_ready;
  logic         window_done;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_type;
  logic         cmd_ctx;
  logic         cmd_first;
  logic [7:0]   cmd_index;
  logic         cmd_buf;
  logic [255:0] cmd_vector;
  logic [40:0]  cmd_k;
  logic         pass_done;
  logic [1:0]   pass_kind;
  logic         weights_valid;
  logic [255:0] weights_vec;
  logic [18:0]  weights_rs;
  logic [6:0]   weights_shift;
  logic         guard_event;
  logic         weight_zero_event;
  logic [7:0]   update_cycles_max;

  logic         snapshot_valid;
  logic [7:0]   snapshot_index;
  logic [12:0]  y_i;
  logic [12:0]  y_q;
  logic [1:0]   decision_i;
  logic [1:0]   decision_q;

  assign scan_out = '0;

  register_port #(
    .LANES        (LANES),
    .FIRST_SYMBOL (FIRST_SYMBOL)
  ) u_register_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_rst_n     (core_rst_n),
    .enable         (enable),
    .enable_load    (enable_load),
    .enable_value   (enable_value),
    .load_sel       (load_sel),
    .snap_overrun   (snap_overrun),
    .desc_partial   (desc_partial),
    .downdate_guard (guard_event),
    .weight_zero    (weight_zero_event),
    .update_cycles  (update_cycles_max),
    .window_done    (window_done)
  );

  capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .enable         (enable),
    .snap_valid     (snap_valid),
    .snap_data      (snap_data),
    .overrun        (snap_overrun),
    .boundary       (boundary),
    .written_count  (written_count),
    .capture_buf    (capture_buf),
    .processed_buf  (processed_buf),
    .proc_enable    (proc_enable),
    .proc_write     (proc_write),
    .proc_addr      (proc_addr),
    .proc_wdata     (proc_wdata),
    .proc_rdata     (proc_rdata),
    .proc_element_a (proc_element_a),
    .proc_element_b (proc_element_b),
    .snap_rd_req    (snap_rd_req),
    .snap_rd_buf    (snap_rd_buf),
    .snap_rd_addr   (snap_rd_addr),
    .snap_rd_gnt    (snap_rd_gnt),
    .snap_rd_valid  (snap_rd_valid),
    .snap_rd_data   (snap_rd_data)
  );

  descriptor_store u_descriptor_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enable          (enable),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .boundary        (boundary),
    .partial         (desc_partial),
    .user_select     (slot_user),
    .processed_valid (processed_valid),
    .user_channel    (user_channel),
    .user_amplitude  (user_amplitude),
    .user_modulation (user_modulation)
  );

  inverse_engine #(
    .LANES (LANES)
  ) u_inverse_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .enable_load       (enable_load),
    .enable_value      (enable_value),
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
    .pass_kind         (pass_kind),
    .weights_valid     (weights_valid),
    .weights_vec       (weights_vec),
    .weights_rs        (weights_rs),
    .weights_shift     (weights_shift),
    .guard_event       (guard_event),
    .weight_zero_event (weight_zero_event),
    .update_cycles_max (update_cycles_max)
  );

  beamformer u_beamformer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .enable         (enable),
    .weights_valid  (weights_valid),
    .weights_vec    (weights_vec),
    .weights_rs     (weights_rs),
    .weights_shift  (weights_shift),
    .snapshot_valid (snapshot_valid),
    .snapshot_index (snapshot_index),
    .snapshot_data  (proc_rdata),
    .slot_user      (slot_user),
    .y_i            (y_i),
    .y_q            (y_q),
    .decision_i     (decision_i),
    .decision_q     (decision_q),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data)
  );

  canceller u_canceller (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .enable          (enable),
    .load_sel        (load_sel),
    .prepare         (prepare),
    .user_channel    (user_channel),
    .user_amplitude  (user_amplitude),
    .user_modulation (user_modulation),
    .g_ready         (g_ready),
    .symbol_start    (symbol_start),
    .symbol_index    (symbol_index),
    .snapshot_valid  (snapshot_valid),
    .snapshot_index  (snapshot_index),
    .y_i             (y_i),
    .y_q             (y_q),
    .decision_i      (decision_i),
    .decision_q      (decision_q),
    .proc_enable     (proc_enable),
    .proc_write      (proc_write),
    .proc_addr       (proc_addr),
    .proc_wdata      (proc_wdata),
    .proc_rdata      (proc_rdata),
    .processed_buf   (processed_buf),
    .proc_element_a  (proc_element_a),
    .proc_element_b  (proc_element_b),
    .vectors_ready   (vectors_ready),
    .pass_type       (cmd_type),
    .pass_vector     (cmd_vector),
    .pass_k          (cmd_k)
  );

  sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .boundary        (boundary),
    .written_count   (written_count),
    .capture_buf     (capture_buf),
    .processed_valid (processed_valid),
    .processed_buf   (processed_buf),
    .slot_user       (slot_user),
    .prepare         (prepare),
    .g_ready         (g_ready),
    .symbol_start    (symbol_start),
    .symbol_index    (symbol_index),
    .vectors_ready   (vectors_ready),
    .window_done     (window_done),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_type        (cmd_type),
    .cmd_ctx         (cmd_ctx),
    .cmd_first       (cmd_first),
    .cmd_index       (cmd_index),
    .cmd_buf         (cmd_buf),
    .pass_done       (pass_done),
    .pass_kind       (pass_kind)
  );

endmodule
