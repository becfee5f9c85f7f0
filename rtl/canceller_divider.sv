module canceller_divider #(
  parameter int DIVIDEND_WIDTH = 28,
  parameter int DIVISOR_WIDTH = 14,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic                      overflow
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [COUNT_WIDTH-1:0]    count;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH+1:0]  difference;
  logic                      fits;

  // the high part of the dividend is assumed no wider than the divisor; one subtraction
  // gives both the comparison and the new remainder
  assign trial = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign fits = !difference[DIVISOR_WIDTH+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= COUNT_WIDTH'(QUOTIENT_WIDTH);
    end else if (busy) begin
      count <= count - 1'b1;
      busy <= count != COUNT_WIDTH'(1);
    end
  end

  // restoring division, one quotient bit per cycle; the quotient bits enter the
  // register the dividend bits leave, so the quotient is valid only once idle
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
      shift <= dividend[QUOTIENT_WIDTH-1:0];
      overflow <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]) >= divisor;
    end else if (busy) begin
      remainder <= fits ? DIVISOR_WIDTH'(difference) : DIVISOR_WIDTH'(trial);
      shift <= {shift[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = shift;

endmodule
