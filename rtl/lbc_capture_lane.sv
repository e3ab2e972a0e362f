module lbc_capture_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] cap_data,
  input  logic        cap_valid,
  output logic        beat_valid,
  input  logic        write_enable,
  input  logic        write_accept,
  input  logic        write_buffer,
  input  logic [7:0]  write_index,
  output logic [1:0]  wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [63:0] wmask
);

  logic [31:0] data_q;
  logic        valid_q;
  logic        gclk;
  logic [1:0]  wen_q;
  logic [6:0]  word_q;
  logic [31:0] beat_q;
  logic        high_q;
  logic        low_q;

  // capture flops take the pins directly and load on every edge. Nothing may
  // be placed between a pin and its flop.
  always_ff @(posedge clk) begin
    data_q <= cap_data;
    valid_q <= cap_valid;
  end

  assign beat_valid = valid_q;

  // write stage
  lbc_clock_gate u_clock_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (write_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      wen_q <= 2'b00;
    end else begin
      wen_q[0] <= write_accept && !write_buffer;
      wen_q[1] <= write_accept && write_buffer;
    end
  end

  always_ff @(posedge gclk) begin
    word_q <= write_index[7:1];
    beat_q <= data_q;
    high_q <= write_index[0];
    low_q <= !write_index[0];
  end

  assign wen = wen_q;
  assign waddr = word_q;
  assign wdata = {beat_q, beat_q};
  assign wmask = {{32{high_q}}, {32{low_q}}};

  // an accepted beat is at the macro inputs in the next cycle, so the macro
  // writes it at the second edge after its capture flop.
  a_accepted_beat_written: assert property (@(posedge clk) disable iff (rst)
    !$past(write_accept) || (wen == ($past(write_buffer) ? 2'b10 : 2'b01) && wdata[31:0] == $past(data_q) && waddr == $past(write_index[7:1]) && wmask[32] == $past(write_index[0]) && wmask[0] == !$past(write_index[0])));

  a_no_write_without_accept: assert property (@(posedge clk) disable iff (rst)
    $past(write_accept) || wen == 2'b00);

endmodule
