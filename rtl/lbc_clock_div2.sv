module lbc_clock_div2 (
  input  logic clk,
  input  logic rst,
  output logic clk_div
);

  logic state;
  logic toggle;

  // the NOR is the divider's inverter and holds the flop at 0 in reset
  NOR2x1_ASAP7_75t_R u_toggle (
    .A (state),
    .B (rst),
    .Y (toggle)
  );

  DFFHQx4_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (toggle),
    .Q   (state)
  );

  // the output is inverted, so the clock stands high in reset and first rises
  // on the second core edge after release, at the end of frame 1. The
  // generated clock is defined on this cell's output, not on the flop.
  INVx4_ASAP7_75t_R u_out (
    .A (state),
    .Y (clk_div)
  );

endmodule
