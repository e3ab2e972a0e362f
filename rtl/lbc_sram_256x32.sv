module lbc_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        enable;
  logic [31:0] read_word;

  // the macro is held disabled in scan test
  assign enable = ce & ~test_mode;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (read_word)
  );

  always_ff @(posedge clk) begin
    rdata <= read_word;
  end

endmodule
