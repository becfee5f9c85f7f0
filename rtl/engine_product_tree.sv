module engine_product_tree #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16,
  parameter int PRODUCTS = 2,
  parameter int WIDTH = 52,
  parameter int ADDENDS = 1
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0]                   a,
  input  logic [PRODUCTS-1:0][B_WIDTH-1:0]                   b,
  input  logic [PRODUCTS-1:0]                                negate,
  input  logic [(ADDENDS > 0 ? ADDENDS : 1) * WIDTH - 1:0]   addend,
  input  logic [2 * ((B_WIDTH + 1) / 2) - 3:0]               low,
  output logic [WIDTH-1:0]                                   sum,
  output logic [WIDTH-1:0]                                   carry
);

  // sum + carry = low + the addends + the sum of the signed products +-a[k] * b[k], modulo
  // 2^WIDTH; low shares the correction row, below its lowest bit

  // radix-4 Booth rows of b; a negated product flips the sign of every digit, so -2^(B_WIDTH-1)
  // needs no extra bit. Each row has its sign bit inverted and one constant row corrects them.
  // The +1 of a negative digit goes into a free bit of the next row, and that of the top digit
  // into the sparse rows that come first.
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int SPARSE = PRODUCTS + ADDENDS;
  localparam int ROWS = SPARSE + PRODUCTS * DIGITS;

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < PRODUCTS * DIGITS; k++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * (k % DIGITS)));
    end
    return value;
  endfunction

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOP = 2 * (DIGITS - 1);

  logic [WIDTH-1:0]    start_rows [ROWS];
  logic [PRODUCTS-1:0] top_negative;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    logic [2 * DIGITS:0] b_extended;
    logic [A_WIDTH:0]    single;
    logic [A_WIDTH:0]    double;
    logic [DIGITS-1:0]   negative;

    assign b_extended = {{(2 * DIGITS - B_WIDTH){b[k][B_WIDTH - 1]}}, b[k], 1'b0};
    assign single = {a[k][A_WIDTH - 1], a[k]};
    assign double = {a[k], 1'b0};

    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      logic [2:0]       group;
      logic             one;
      logic             two;
      logic [A_WIDTH:0] bits;
      logic [WIDTH-1:0] row;

      assign group = b_extended[2 * d +: 3];
      assign one = group[1] ^ group[0];
      assign two = group == 3'b100 || group == 3'b011;
      assign negative[d] = group[2] ^ negate[k];
      assign bits = (({(A_WIDTH + 1){one}} & single) | ({(A_WIDTH + 1){two}} & double)) ^ {(A_WIDTH + 1){negative[d]}};
      assign row = WIDTH'({~bits[A_WIDTH], bits[A_WIDTH - 1:0]}) << (2 * d);

      if (d == 0) begin : g_lowest
        assign start_rows[SPARSE + k * DIGITS + d] = row;
      end else begin : g_upper
        assign start_rows[SPARSE + k * DIGITS + d] = row | (WIDTH'(negative[d - 1]) << (2 * d - 2));
      end
    end

    assign top_negative[k] = negative[DIGITS - 1];
  end

  assign start_rows[0] = correction() | (WIDTH'(top_negative[0]) << TOP) | WIDTH'(low);

  for (genvar k = 1; k < PRODUCTS; k++) begin : g_top
    assign start_rows[k] = WIDTH'(top_negative[k]) << TOP;
  end

  for (genvar k = 0; k < ADDENDS; k++) begin : g_addend
    assign start_rows[PRODUCTS + k] = addend[k * WIDTH +: WIDTH];
  end

  // carry-save reduction, three rows into two per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(level);
    localparam int GROUPS = IN / 3;

    logic [WIDTH-1:0] rows_in [ROWS];
    logic [WIDTH-1:0] rows_out [ROWS];

    if (level == 0) begin : g_first
      assign rows_in = start_rows;
    end else begin : g_next
      assign rows_in = g_level[level - 1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows_in[3 * g];
      assign y = rows_in[3 * g + 1];
      assign z = rows_in[3 * g + 2];
      assign rows_out[2 * g] = x ^ y ^ z;
      assign rows_out[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar k = 3 * GROUPS; k < IN; k++) begin : g_pass
      assign rows_out[2 * GROUPS + k - 3 * GROUPS] = rows_in[k];
    end

    for (genvar k = IN - GROUPS; k < ROWS; k++) begin : g_unused
      assign rows_out[k] = '0;
    end
  end

  assign sum = g_level[LEVELS - 1].rows_out[0];
  assign carry = g_level[LEVELS - 1].rows_out[1];

endmodule
