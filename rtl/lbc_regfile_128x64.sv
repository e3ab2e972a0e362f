module lbc_regfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        write_enable;
  logic        read_enable;
  logic [63:0] read_word;

  // both ports are held disabled in scan test
  assign write_enable = wen & ~test_mode;
  assign read_enable = ren & ~test_mode;

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (read_word)
  );

  always_ff @(posedge rclk) begin
    rdata <= read_word;
  end

endmodule
