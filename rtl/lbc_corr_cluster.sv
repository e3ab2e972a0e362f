module lbc_corr_cluster #(
  parameter int INDEX = 0,
  parameter int CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        go,
  input  logic        abort,
  input  logic [9:0]  lag_base,
  input  logic [63:0] tx_word,
  input  logic [63:0] rx_word,
  output logic        busy,
  output logic        pat_req,
  output logic [1:0]  pat_lane,
  output logic [6:0]  pat_addr,
  output logic        cap_req,
  output logic [1:0]  cap_lane,
  output logic [6:0]  cap_addr,
  output logic        res_valid,
  output logic [7:0]  res_addr,
  output logic [31:0] res_data
);

  // steps count from the first sample of the cluster's first task. The cluster
  // starts 20 cycles earlier, so that step 0 falls in frame INDEX + 4 and its
  // capture reads land in slot INDEX.
  localparam int PAT_SLOT = (INDEX < 3) ? INDEX + 1 : INDEX + 2;
  localparam logic [2:0] TX_PHASE = 3'((PAT_SLOT - INDEX + 4) % 8);
  localparam logic [5:0] STRIDE = 6'(CLUSTERS);
  localparam logic [5:0] FIRST_TASK = 6'(INDEX);
  localparam logic signed [15:0] START_STEP = -16'sd20;

  logic               active;
  logic signed [15:0] step;
  logic signed [15:0] next;
  logic [2:0]         offset;
  logic signed [15:0] tx_open;

  logic [5:0]         rx_task;
  logic [6:0]         rx_index;
  logic               rx_issue;
  logic [2:0]         rx_delay;

  logic [5:0]         tx_task;
  logic [6:0]         tx_index;
  logic               tx_issue;
  logic [2:0]         tx_delay;

  logic               tx_stream_load;
  logic               tx_stream_merge;
  logic               mark_next;
  logic               mark_issue;
  logic [5:0]         mark_task;
  logic               final_mark;
  logic               draining;
  logic [4:0]         drain_task;

  logic               gclk;
  logic [7:0]         tx_sample;
  logic               first;
  logic [7:0]         rx_main;
  logic [7:0]         rx_replay;
  logic [7:0]         replay_select;
  logic [8:0][7:0]    a_link;
  logic [8:0]         first_link;
  logic [7:0]         clear;
  logic [7:0][31:0]   acc;
  logic [31:0]        drain_word;

  assign offset = lag_base[2:0];
  assign next = step + 16'sd1;
  assign tx_open = $signed({13'd0, offset}) - 16'sd20;

  // request decisions, registered into the following cycle
  assign rx_issue = active && next[2:0] == 3'd4 && next >= -16'sd4 && rx_task < 6'd32;
  assign tx_issue = active && next[2:0] == TX_PHASE && next >= tx_open && tx_task < 6'd32;
  assign mark_issue = active && next[9:0] == 10'd1023 && next >= -16'sd1 && !final_mark;

  // run state
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      active <= 1'b0;
      step <= START_STEP;
    end else if (go) begin
      active <= 1'b1;
      step <= START_STEP;
    end else if (active) begin
      if (final_mark && next[9:0] == 10'd11) begin
        active <= 1'b0;
      end
      step <= next;
    end
  end

  // capture reads, words base/8 + h + i of the task's receive lane
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      cap_req <= 1'b0;
      rx_task <= FIRST_TASK;
      rx_index <= 7'd0;
    end else if (go) begin
      cap_req <= 1'b0;
      rx_task <= FIRST_TASK;
      rx_index <= 7'd0;
    end else begin
      cap_req <= rx_issue;
      if (rx_issue) begin
        rx_index <= rx_index + 7'd1;
        if (rx_index == 7'd127) begin
          rx_task <= rx_task + STRIDE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_issue) begin
      cap_lane <= rx_task[2:1];
      cap_addr <= lag_base[9:3] + {6'd0, rx_task[0]} + rx_index;
    end
  end

  // pattern reads run one word ahead of the task, so word 127 of the next task
  // is read in place of word 127 of this one, which the feeder has kept
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      pat_req <= 1'b0;
      tx_task <= FIRST_TASK;
      tx_index <= 7'd0;
    end else if (go) begin
      pat_req <= 1'b0;
      tx_task <= FIRST_TASK;
      tx_index <= 7'd0;
    end else begin
      pat_req <= tx_issue;
      if (tx_issue) begin
        tx_index <= tx_index + 7'd1;
        if (tx_index == 7'd127) begin
          tx_task <= tx_task + STRIDE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_issue) begin
      pat_lane <= tx_task[4:3];
      pat_addr <= tx_index - 7'd1;
    end
  end

  // read data arrives three cycles after the request
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      rx_delay <= 3'd0;
      tx_delay <= 3'd0;
    end else begin
      rx_delay <= {rx_delay[1:0], cap_req};
      tx_delay <= {tx_delay[1:0], pat_req};
    end
  end

  // stream loads and task markers
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tx_stream_load <= 1'b0;
      tx_stream_merge <= 1'b0;
      mark_next <= 1'b0;
    end else begin
      tx_stream_load <= active && next[2:0] == offset + 3'd7;
      tx_stream_merge <= next[9:0] >= 10'd1015 && next[9:0] <= 10'd1022;
      mark_next <= mark_issue;
    end
  end

  // drain bookkeeping, one result per cycle 3 to 10 cycles after a marker
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      mark_task <= FIRST_TASK;
      final_mark <= 1'b0;
      draining <= 1'b0;
      drain_task <= 5'd0;
      res_valid <= 1'b0;
    end else if (go) begin
      mark_task <= FIRST_TASK;
      final_mark <= 1'b0;
      draining <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (mark_issue) begin
        mark_task <= mark_task + STRIDE;
        final_mark <= mark_task >= 6'd32;
        draining <= mark_task != FIRST_TASK;
        drain_task <= 5'(mark_task - STRIDE);
      end else if (next[9:0] == 10'd11) begin
        draining <= 1'b0;
      end
      res_valid <= draining && next[9:0] >= 10'd3 && next[9:0] <= 10'd10;
    end
  end

  always_ff @(posedge clk) begin
    res_addr <= {drain_task, next[2:0] - 3'd3};
  end

  // datapath clock
  lbc_clock_gate u_clock_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  lbc_corr_feeder u_feeder (
    .clk             (gclk),
    .rst             (rst),
    .offset          (offset),
    .tx_word         (tx_word),
    .tx_word_load    (tx_delay[2]),
    .tx_stream_load  (tx_stream_load),
    .tx_stream_merge (tx_stream_merge),
    .rx_word         (rx_word),
    .rx_stream_load  (rx_delay[2]),
    .mark_next       (mark_next),
    .tx_sample       (tx_sample),
    .first           (first),
    .rx_main         (rx_main),
    .rx_replay       (rx_replay),
    .replay_select   (replay_select)
  );

  // MAC j sees the transmit stream j cycles late and the receive stream on time,
  // so it sums tx[n] * rx[n + base + j] and finishes one cycle after MAC j-1.
  assign a_link[0] = tx_sample;
  assign first_link[0] = first;

  for (genvar j = 0; j < 8; j++) begin : g_mac
    lbc_mac8 u_mac (
      .clk       (gclk),
      .rst       (rst),
      .a_in      (a_link[j]),
      .b_in      (replay_select[j] ? rx_replay : rx_main),
      .first_in  (first_link[j]),
      .a_out     (a_link[j+1]),
      .first_out (first_link[j+1]),
      .clear     (clear[j]),
      .acc       (acc[j])
    );
  end

  // drain, each accumulator in the cycle that clears it
  always_comb begin
    drain_word = 32'd0;
    for (int j = 0; j < 8; j++) begin
      drain_word = drain_word | ({32{clear[j]}} & acc[j]);
    end
  end

  always_ff @(posedge gclk) begin
    res_data <= drain_word;
  end

  assign busy = active;

endmodule
