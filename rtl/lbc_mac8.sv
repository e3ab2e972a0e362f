module lbc_mac8 (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  a_in,
  input  logic [7:0]  b_in,
  input  logic        first_in,
  output logic [7:0]  a_out,
  output logic        first_out,
  output logic        clear,
  output logic [31:0] acc
);

  logic signed [7:0]  a_q;
  logic signed [7:0]  b_q;
  logic signed [15:0] product;
  logic               first_a;
  logic               first_p;
  logic [31:0]        addend;

  // operands and product
  always_ff @(posedge clk) begin
    a_q <= a_in;
    b_q <= b_in;
    product <= a_q * b_q;
  end

  // task markers
  always_ff @(posedge clk) begin
    if (rst) begin
      first_a <= 1'b0;
      first_p <= 1'b0;
    end else begin
      first_a <= first_in;
      first_p <= first_a;
    end
  end

  // accumulate loop
  assign addend = {{16{product[15]}}, product};

  always_ff @(posedge clk) begin
    if (first_p) begin
      acc <= addend;
    end else begin
      acc <= acc + addend;
    end
  end

  assign a_out = a_q;
  assign first_out = first_a;
  assign clear = first_p;

endmodule
