module lbc_clock_mux (
  input  logic clk_in,
  input  logic core_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static, so a plain AND-OR selector is glitch free
  logic func_mode;

  INVx2_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_in),
    .A2 (func_mode),
    .B1 (core_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
