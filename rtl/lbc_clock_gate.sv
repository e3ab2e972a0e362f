module lbc_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // the reset opens the gate so that gated flops see it
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
