module capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable,

  input  logic         snap_valid,
  input  logic [191:0] snap_data,

  output logic         overrun,
  output logic         boundary,
  output logic [7:0]   written_count,
  output logic         capture_buf,

  input  logic         processed_buf,
  input  logic         proc_enable,
  input  logic         proc_write,
  input  logic [7:0]   proc_addr,
  input  logic [191:0] proc_wdata,
  output logic [191:0] proc_rdata,
  output logic [23:0]  proc_element_a,
  output logic [23:0]  proc_element_b,

  input  logic         snap_rd_req,
  input  logic         snap_rd_buf,
  input  logic [7:0]   snap_rd_addr,
  output logic         snap_rd_gnt,
  output logic         snap_rd_valid,
  output logic [191:0] snap_rd_data
);

  localparam int SPACING = 80;

  logic         input_gclk;
  logic         valid_in;
  logic         enable_in;
  logic [191:0] data_in;
  logic         started;
  logic [6:0]   gap;
  logic         gap_done;
  logic         accept;
  logic [7:0]   index;

  logic [1:0]   capture_select;
  logic [1:0]   proc_select;
  logic [1:0]   engine_select;
  logic [1:0]   sram_enable;
  logic [1:0]   sram_write;
  logic [7:0]   sram_addr [2];
  logic [191:0] sram_wdata [2];
  logic [191:0] sram_rdata [2];

  logic         read_granted_1;
  logic         read_granted_2;
  logic         read_buf_1;
  logic         read_buf_2;

  // input register, loaded only with a snapshot
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (snap_valid),
    .test_enable (test_enable),
    .gclk        (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    data_in <= snap_data;
  end

  // the enable is sampled with the snapshot, so a CTRL write at that edge is not yet seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      enable_in <= 1'b0;
    end else begin
      valid_in <= snap_valid;
      enable_in <= enable;
    end
  end

  // acceptance
  assign gap_done = gap == 7'(SPACING - 1);
  assign accept = valid_in && enable_in && (gap_done || !started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      gap <= '0;
      index <= '0;
      capture_buf <= 1'b0;
      overrun <= 1'b0;
      boundary <= 1'b0;
    end else begin
      overrun <= valid_in && enable_in && !accept;
      boundary <= accept && index == 8'd255;

      if (accept) begin
        gap <= '0;
      end else if (!gap_done) begin
        gap <= gap + 7'd1;
      end

      if (!enable_in) begin
        started <= 1'b0;
        index <= '0;
        capture_buf <= 1'b0;
      end else if (accept) begin
        started <= 1'b1;
        index <= index + 8'd1;
        if (index == 8'd255) begin
          capture_buf <= !capture_buf;
        end
      end
    end
  end

  assign written_count = index;

  // buffer ports: capture write, then the canceller, then the engine
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      capture_select[b] = accept && capture_buf == 1'(b);
      proc_select[b] = proc_enable && processed_buf == 1'(b) && !capture_select[b];
      engine_select[b] = snap_rd_req && snap_rd_buf == 1'(b) && !capture_select[b] && !proc_select[b];
      sram_enable[b] = capture_select[b] || proc_select[b] || engine_select[b];
      sram_write[b] = capture_select[b] || (proc_select[b] && proc_write);
      if (capture_select[b]) begin
        sram_addr[b] = index;
      end else if (proc_select[b]) begin
        sram_addr[b] = proc_addr;
      end else begin
        sram_addr[b] = snap_rd_addr;
      end
      sram_wdata[b] = capture_select[b] ? data_in : proc_wdata;
    end
  end

  assign snap_rd_gnt = snap_rd_buf ? engine_select[1] : engine_select[0];

  sram_256x64 u_buf_a0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0][63:0]),
    .rdata  (sram_rdata[0][63:0])
  );

  sram_256x64 u_buf_a1 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0][127:64]),
    .rdata  (sram_rdata[0][127:64])
  );

  sram_256x64 u_buf_a2 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0][191:128]),
    .rdata  (sram_rdata[0][191:128])
  );

  sram_256x64 u_buf_b0 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1][63:0]),
    .rdata  (sram_rdata[1][63:0])
  );

  sram_256x64 u_buf_b1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1][127:64]),
    .rdata  (sram_rdata[1][127:64])
  );

  sram_256x64 u_buf_b2 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1][191:128]),
    .rdata  (sram_rdata[1][191:128])
  );

  // engine read data two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_granted_1 <= 1'b0;
      read_granted_2 <= 1'b0;
      read_buf_1 <= 1'b0;
      read_buf_2 <= 1'b0;
    end else begin
      read_granted_1 <= snap_rd_gnt;
      read_granted_2 <= read_granted_1;
      read_buf_1 <= snap_rd_buf;
      read_buf_2 <= read_buf_1;
    end
  end

  assign snap_rd_valid = read_granted_2;
  assign snap_rd_data = read_buf_2 ? sram_rdata[1] : sram_rdata[0];
  assign proc_rdata = processed_buf ? sram_rdata[1] : sram_rdata[0];
  assign proc_element_a = sram_rdata[0][23:0];
  assign proc_element_b = sram_rdata[1][23:0];

endmodule
