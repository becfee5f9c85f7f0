module register_port #(
  parameter int LANES = 2,
  parameter int FIRST_SYMBOL = 384
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // no register has a writable bit above 5
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_rst_n,
  output logic        enable,
  output logic        enable_load,
  output logic        enable_value,
  output logic [1:0]  load_sel,

  input  logic        snap_overrun,
  input  logic        desc_partial,
  input  logic        downdate_guard,
  input  logic        weight_zero,
  input  logic [7:0]  update_cycles,
  input  logic        window_done
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_UPDATE_CYCLES = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h0C;
  localparam logic [7:0] ADDRESS_INFO = 8'h10;

  logic        port_rst_n;
  logic        main_seen_n;
  logic        request_level;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [5:0]  hold_wdata;

  logic        request_seen;
  logic        request_seen_last;
  logic        acknowledge_level;
  logic [31:0] read_hold;
  logic        execute;
  logic [31:0] read_value;
  logic [3:0]  status;
  logic [3:0]  status_events;
  logic [15:0] windows;

  // resets
  reset_sync u_main_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // the main reset is seen as data; the acknowledge takes one flop more, so an
  // acknowledge from before a main reset cannot arrive after the reset is seen
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_main_seen_sync (
    .clk   (clk_reg),
    .rst_n (port_rst_n),
    .d     (rst_n),
    .q     (main_seen_n)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (port_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_synced)
  );

  // clk_reg side; the port is free again once the two-flop acknowledge is low, while the
  // acknowledge itself is taken from the third flop
  always_ff @(posedge clk_reg or negedge port_rst_n) begin
    if (!port_rst_n) begin
      acknowledge_seen <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      if (!request_level && !reg_ack && reg_req && !acknowledge_synced && main_seen_n) begin
        request_level <= 1'b1;
      end else if (request_level && acknowledge_seen && main_seen_n) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= read_hold;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // holding registers load only when a request is taken
  always_ff @(posedge clk_reg) begin
    if (!request_level && !reg_ack && reg_req && !acknowledge_synced && main_seen_n) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata[5:0];
    end
  end

  // clk side
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign execute = request_seen && !request_seen_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_last <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      request_seen_last <= request_seen;
      if (execute) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDRESS_CTRL: begin
        read_value[0] = enable;
        read_value[5:4] = load_sel;
      end
      ADDRESS_STATUS: begin
        read_value[3:0] = status;
      end
      ADDRESS_UPDATE_CYCLES: begin
        read_value[7:0] = update_cycles;
      end
      ADDRESS_WINDOWS: begin
        read_value[15:0] = windows;
      end
      ADDRESS_INFO: begin
        read_value[3:0] = 4'(LANES);
        read_value[25:16] = 10'(FIRST_SYMBOL);
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // read holding register loads on every executed access, so reg_rdata is never unknown after one
  always_ff @(posedge clk) begin
    if (execute) begin
      read_hold <= read_value;
    end
  end

  // register file
  // the engine keeps copies of CTRL.ENABLE, loaded together with this one
  assign enable_load = execute && hold_write && hold_addr == ADDRESS_CTRL;
  assign enable_value = hold_wdata[0];

  assign status_events = {weight_zero, downdate_guard, desc_partial, snap_overrun};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      load_sel <= 2'd1;
      status <= '0;
      windows <= '0;
    end else begin
      if (enable_load) begin
        enable <= enable_value;
        if (!enable) begin
          load_sel <= hold_wdata[5:4];
        end
      end

      if (execute && hold_write && hold_addr == ADDRESS_STATUS) begin
        status <= (status & ~hold_wdata[3:0]) | status_events;
      end else begin
        status <= status | status_events;
      end

      if (window_done) begin
        windows <= windows + 16'd1;
      end
    end
  end

endmodule
