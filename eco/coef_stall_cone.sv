// next-state logic that the coefficient stall ECO adds to release 1.0's
// netlist, on register outputs (the flops give QN) and nets found there
module coef_stall_cone (
  input  logic [1:0][15:0] stall_count_n,
  input  logic [15:0]      coef_timeout_n,
  input  logic             timeout_seen_n,
  input  logic [1:0]       stall_mask_n,
  input  logic [2:0]       outcome_n,
  input  logic             register_read,
  input  logic [15:2]      req_addr_n,
  input  logic [1:0]       read_data,
  output logic [1:0]       stall_mask_next,
  output logic [1:0]       read_data_next
);

  logic [15:0] coef_timeout;
  logic [15:2] req_addr;
  logic [1:0]  stalled;
  logic [1:0]  coef_stall;
  logic        status_select;

  assign coef_timeout = ~coef_timeout_n;
  assign req_addr = ~req_addr_n;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [15:0] stall_count;
    logic [16:0] below;

    // A ripple compare maps to about half the cells of a subtraction.
    assign stall_count = ~stall_count_n[channel];
    assign below[0] = 1'b0;
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      assign below[bit_index + 1] = (!stall_count[bit_index] && coef_timeout[bit_index])
        || (!(stall_count[bit_index] ^ coef_timeout[bit_index]) && below[bit_index]);
    end
    assign stalled[channel] = stall_count != 16'd0 && !below[16];
  end

  assign stall_mask_next = timeout_seen_n ? ~stall_mask_n : stalled;
  assign coef_stall = outcome_n == 3'b010 ? ~stall_mask_n : 2'b00;

  // reg_data picks STATUS for index 2 outside the weight space
  assign status_select = (req_addr[15:12] != 4'd0 || !req_addr[8]) && req_addr[5:2] == 4'd2;
  assign read_data_next = read_data | ({2{register_read && status_select}} & coef_stall);

endmodule
