module lbc_pattern_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        read_ce,
  input  logic [6:0]  read_addr,
  input  logic        word_load,
  input  logic        beat_load,
  input  logic        beat_high,
  input  logic        beat_keep,
  input  logic        send_valid,
  output logic        pat_ce,
  output logic [6:0]  pat_addr,
  input  logic [63:0] pat_rdata,
  output logic [31:0] pat_data,
  output logic        pat_valid
);

  logic [63:0] word;
  logic [31:0] beat;

  assign pat_ce = read_ce;
  assign pat_addr = read_addr;

  // core side, low half first
  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= pat_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 32'd0;
    end else if (beat_load && !beat_keep) begin
      beat <= 32'd0;
    end else if (beat_load && beat_high) begin
      beat <= word[63:32];
    end else if (beat_load) begin
      beat <= word[31:0];
    end
  end

  // pins, straight from tx_clk flops
  always_ff @(posedge tx_clk) begin
    pat_data <= beat;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      pat_valid <= 1'b0;
    end else begin
      pat_valid <= send_valid;
    end
  end

endmodule
