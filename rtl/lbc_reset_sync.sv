module lbc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic [1:0] hold;
  logic [1:0] stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      hold <= 2'b11;
    end else begin
      hold <= {hold[0], 1'b0};
    end
  end

  // two plain stages make the assertion synchronous as well, because every
  // other flop of the domain takes the reset synchronously.
  always_ff @(posedge clk) begin
    stage <= {stage[0], hold[1]};
  end

  assign rst = stage[1];

endmodule
