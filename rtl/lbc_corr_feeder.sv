module lbc_corr_feeder (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  offset,
  input  logic [63:0] tx_word,
  input  logic        tx_word_load,
  input  logic        tx_stream_load,
  input  logic        tx_stream_merge,
  input  logic [63:0] rx_word,
  input  logic        rx_stream_load,
  input  logic        mark_next,
  output logic [7:0]  tx_sample,
  output logic        first,
  output logic [7:0]  rx_main,
  output logic [7:0]  rx_replay,
  output logic [7:0]  replay_select
);

  logic [63:0] tx_hold;
  logic [63:0] tx_keep;
  logic [63:0] tx_shift;
  logic [63:0] tx_merged;
  logic [63:0] rx_shift;
  logic [55:0] replay;

  // transmit word staging
  always_ff @(posedge clk) begin
    if (tx_word_load) begin
      tx_hold <= tx_word;
    end
  end

  // word 127 of a task is read once but used at both ends of the task. Its low
  // bytes are kept for the end, so the load at a task boundary takes the bytes
  // below 8 - offset from the kept word and the rest from the new task.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (b + int'(offset) < 8) begin
        tx_merged[8*b +: 8] = tx_keep[8*b +: 8];
      end else begin
        tx_merged[8*b +: 8] = tx_hold[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_stream_load && tx_stream_merge) begin
      tx_keep <= tx_hold;
    end
  end

  // transmit sample stream
  always_ff @(posedge clk) begin
    if (tx_stream_load && tx_stream_merge) begin
      tx_shift <= tx_merged;
    end else if (tx_stream_load) begin
      tx_shift <= tx_hold;
    end else begin
      tx_shift <= {8'h00, tx_shift[63:8]};
    end
  end

  // receive sample stream
  always_ff @(posedge clk) begin
    if (rx_stream_load) begin
      rx_shift <= rx_word;
    end else begin
      rx_shift <= {8'h00, rx_shift[63:8]};
    end
  end

  // task markers and replay selects
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      replay_select <= 8'h00;
    end else if (mark_next) begin
      first <= 1'b1;
      replay_select <= 8'hfe;
    end else begin
      first <= 1'b0;
      replay_select <= {replay_select[6:0], 1'b0};
    end
  end

  // for seven steps after a task boundary the later MACs still work on the old
  // task, which wraps round to its first receive samples. Those samples are
  // replayed from here while the new task's samples take their place.
  always_ff @(posedge clk) begin
    if (replay_select[7]) begin
      replay <= {rx_shift[7:0], replay[55:8]};
    end
  end

  assign tx_sample = tx_shift[7:0];
  assign rx_main = rx_shift[7:0];
  assign rx_replay = replay[7:0];

endmodule
