module lbc_mac18x24 (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_negate,
  input  logic signed [17:0] in_a,
  input  logic signed [23:0] in_b,
  output logic signed [47:0] acc
);

  // The multiply is split into three 18x9 partial products with an
  // accumulator each, so that no carry chain in a cycle is longer than 32
  // bits. The three sums are merged into the 48-bit result in the two cycles
  // after, so acc holds a sum five cycles after its last operands arrive.
  logic               operand_valid;
  logic               operand_first;
  logic               operand_negate;
  logic signed [17:0] operand_a;
  logic signed [23:0] operand_b;
  logic               product_valid;
  logic               product_first;
  logic               product_negate;
  logic signed [26:0] product [3];
  logic signed [30:0] partial [3];

  // operand registers
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= in_first;
    operand_negate <= in_negate;
    operand_a <= in_a;
    operand_b <= in_b;
  end

  // partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_negate <= operand_negate;
  end

  for (genvar chunk = 0; chunk < 3; chunk++) begin : g_chunk
    logic signed [8:0]  digit;
    logic signed [26:0] full;
    logic signed [30:0] base;

    if (chunk == 2) begin : g_signed
      assign digit = {operand_b[23], operand_b[23:16]};
    end else begin : g_unsigned
      assign digit = {1'b0, operand_b[8*chunk+7:8*chunk]};
    end

    assign full = operand_a * digit;

    // A subtracted product is stored inverted, and the missing one enters its
    // accumulator as the carry in.
    always_ff @(posedge clk) begin
      product[chunk] <= full ^ {27{operand_negate}};
    end

    // partial accumulators
    assign base = product_first ? 31'sd0 : partial[chunk];

    always_ff @(posedge clk) begin
      if (product_valid) begin
        partial[chunk] <= base + 31'(product[chunk]) + {30'd0, product_negate};
      end
    end
  end

  // merge, in two additions of at most 32 carry bits each
  logic signed [39:0] merge_low;
  logic signed [30:0] merge_high;

  always_ff @(posedge clk) begin
    merge_low <= 40'(partial[0]) + (40'(partial[1]) <<< 8);
    merge_high <= partial[2];
  end

  always_ff @(posedge clk) begin
    acc <= 48'(merge_low) + (48'(merge_high) <<< 16);
  end

endmodule
