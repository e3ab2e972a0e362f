module lbc_solver (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                start,
  input  logic                abort,
  output logic                busy,
  output logic                done,
  input  logic [31:0][17:0]   weight,
  input  logic [3:0]          corr_shift,
  input  logic [4:0]          vec_shift,
  input  logic [4:0]          out_shift,
  input  logic [3:0]          main_tap,
  output logic [3:0]          res_ce,
  output logic [7:0]          res_addr,
  input  logic [3:0][31:0]    res_rdata,
  output logic                gram_ce,
  output logic [7:0]          gram_addr,
  input  logic [23:0]         gram_rdata,
  output logic [1:0]          tap_ce,
  output logic                tap_we,
  output logic [5:0]          tap_addr,
  output logic [27:0]         tap_wdata,
  input  logic [1:0][27:0]    tap_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    LOAD,
    ROWS,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  slot;
  logic [4:0]  block;
  logic [3:0]  row;
  logic [1:0]  lane;
  logic        lanes_started;
  logic        last_lane;
  logic        pipeline_busy;
  logic        gated_clk;

  logic        issue_sum;
  logic        issue_row;
  logic        issue_load;
  logic [1:0]  issue_phase;
  logic [2:0]  issue_pair;

  logic [3:1]  tag_sum;
  logic [3:1]  tag_row;
  logic [3:1]  tag_load;
  logic [3:1]  tag_first_a;
  logic [3:1]  tag_first_b;
  logic [3:1]  tag_half;
  logic [3:1]  tag_block;
  logic [3:1]  tag_row_end;
  logic [1:0]  tag_phase [1:3];
  logic [2:0]  tag_pair [1:3];

  logic [5:1]  event_half;
  logic [5:1]  event_block;
  logic [5:1]  event_row;
  logic [2:1]  event_block_late;
  logic        event_row_late;

  // A weighting block issues 16 products and then idles for two slots, and a
  // Gram row issues 16 and idles for one. The idle slots keep the final sums
  // in the accumulators while the single output stage takes them in turn.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      slot <= '0;
      block <= '0;
      row <= '0;
      lane <= '0;
      lanes_started <= 1'b0;
      last_lane <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
            slot <= '0;
            block <= '0;
            lane <= '0;
            lanes_started <= 1'b0;
            last_lane <= 1'b0;
          end
        end
        SUM: begin
          if (slot == 5'd17) begin
            slot <= '0;
            block <= block + 5'd1;
            if (block == 5'd31) begin
              state <= DRAIN;
            end
          end else begin
            slot <= slot + 5'd1;
          end
        end
        LOAD: begin
          if (slot == 5'd15) begin
            state <= ROWS;
            slot <= '0;
            row <= '0;
          end else begin
            slot <= slot + 5'd1;
          end
        end
        ROWS: begin
          if (slot == 5'd16) begin
            slot <= '0;
            row <= row + 4'd1;
            if (row == 4'd15) begin
              state <= DRAIN;
              last_lane <= (lane == 2'd3);
            end
          end else begin
            slot <= slot + 5'd1;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            slot <= '0;
            if (last_lane) begin
              state <= IDLE;
            end else begin
              state <= LOAD;
              lanes_started <= 1'b1;
              if (lanes_started) begin
                lane <= lane + 2'd1;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign done = (state == DRAIN) && !pipeline_busy && last_lane;

  // memory requests
  assign issue_sum = (state == SUM) && !slot[4];
  assign issue_row = (state == ROWS) && !slot[4];
  assign issue_load = (state == LOAD);
  assign issue_phase = slot[1:0];
  assign issue_pair = {block[4], slot[2], slot[3]};

  always_comb begin
    res_ce = '0;
    res_ce[issue_phase] = issue_sum;
  end

  assign res_addr = {block[4], slot[2], block[4], slot[3], block[3:0]};
  assign gram_ce = issue_row;
  assign gram_addr = {row, slot[3:0]};

  // tags, aligned with the read data in stage 3
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      tag_sum <= '0;
      tag_row <= '0;
      tag_load <= '0;
      tag_half <= '0;
      tag_block <= '0;
      tag_row_end <= '0;
    end else begin
      tag_sum <= {tag_sum[2:1], issue_sum};
      tag_row <= {tag_row[2:1], issue_row};
      tag_load <= {tag_load[2:1], issue_load};
      tag_half <= {tag_half[2:1], issue_sum && slot[3:0] == 4'd7};
      tag_block <= {tag_block[2:1], issue_sum && slot[3:0] == 4'd15};
      tag_row_end <= {tag_row_end[2:1], issue_row && slot[3:0] == 4'd15};
    end
  end

  always_ff @(posedge clk) begin
    tag_first_a <= {tag_first_a[2:1], slot[3:0] == 4'd0};
    tag_first_b <= {tag_first_b[2:1], slot[2:0] == 3'd0};
    tag_phase[1] <= issue_phase;
    tag_phase[2] <= tag_phase[1];
    tag_phase[3] <= tag_phase[2];
    tag_pair[1] <= issue_pair;
    tag_pair[2] <= tag_pair[1];
    tag_pair[3] <= tag_pair[2];
  end

  // events, aligned with final accumulator values
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      event_half <= '0;
      event_block <= '0;
      event_row <= '0;
      event_block_late <= '0;
      event_row_late <= 1'b0;
    end else begin
      event_half <= {event_half[4:1], tag_half[3]};
      event_block <= {event_block[4:1], tag_block[3]};
      event_row <= {event_row[4:1], tag_row_end[3]};
      event_block_late <= {event_block_late[1], event_block[5]};
      event_row_late <= event_row[5];
    end
  end

  // operands
  logic               mac_valid;
  logic               mac_sum;
  logic signed [31:0] corr_value;
  logic signed [31:0] corr_shifted;
  logic signed [23:0] corr_port;
  logic signed [17:0] weight_value;
  logic signed [17:0] vector_tx [16];
  logic signed [17:0] vector_rx [16];
  logic signed [17:0] operand_a_tx;
  logic signed [17:0] operand_a_rx;
  logic signed [23:0] operand_b;
  logic signed [47:0] acc_tx;
  logic signed [47:0] acc_rx;

  assign mac_valid = tag_sum[3] || tag_row[3];
  assign mac_sum = tag_sum[3];
  assign corr_value = res_rdata[tag_phase[3]];
  assign corr_shifted = corr_value >>> corr_shift;
  assign corr_port = (corr_shifted[31:23] == {9{corr_shifted[31]}}) ? corr_shifted[23:0] : {corr_shifted[31], {23{~corr_shifted[31]}}};
  assign weight_value = weight[{tag_pair[3], tag_phase[3]}];
  assign operand_a_tx = mac_sum ? weight_value : vector_tx[0];
  assign operand_a_rx = mac_sum ? weight_value : vector_rx[0];
  assign operand_b = mac_sum ? corr_port : gram_rdata;

  // lane vectors, loaded in stage 3 and rotated once per product
  always_ff @(posedge gated_clk) begin
    if (tag_load[3] || tag_row[3]) begin
      for (int index = 0; index < 15; index++) begin
        vector_tx[index] <= vector_tx[index + 1];
        vector_rx[index] <= vector_rx[index + 1];
      end
      vector_tx[15] <= tag_load[3] ? tap_rdata[0][17:0] : vector_tx[0];
      vector_rx[15] <= tag_load[3] ? tap_rdata[1][17:0] : vector_rx[0];
    end
  end

  // multiply-accumulate
  lbc_mac18x24 u_mac_tx (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (mac_valid),
    .in_first  (tag_first_a[3]),
    .in_negate (mac_sum && tag_pair[3][1]),
    .in_a      (operand_a_tx),
    .in_b      (operand_b),
    .acc       (acc_tx)
  );

  lbc_mac18x24 u_mac_rx (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (mac_valid),
    .in_first  (mac_sum ? tag_first_b[3] : tag_first_a[3]),
    .in_negate (1'b0),
    .in_a      (operand_a_rx),
    .in_b      (operand_b),
    .acc       (acc_rx)
  );

  // output order and addresses
  logic [4:0] out_block;
  logic [3:0] out_row;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      out_block <= '0;
      out_row <= '0;
    end else begin
      if (event_block_late[2]) begin
        out_block <= out_block + 5'd1;
      end
      if (event_row_late) begin
        out_row <= out_row + 4'd1;
      end
    end
  end

  // select, negate and round the low half
  logic        post_go;
  logic        post_from_rx;
  logic        post_negate;
  logic        post_tap;
  logic [47:0] post_source;
  logic [47:0] post_round;
  logic [5:0]  post_shift_in;
  logic [5:0]  post_addr_in;
  logic [4:1]  post_valid;
  logic [4:1]  post_rx;
  logic [3:1]  post_tap_stage;
  logic [3:1]  post_unit;
  logic [5:0]  post_shift [1:2];
  logic [5:0]  post_addr [1:4];
  logic [24:0] post_low;
  logic [23:0] post_high;
  logic [47:0] post_sum;

  assign post_go = event_half[5] || event_block[5] || event_block_late[1] || event_block_late[2] || event_row[5] || event_row_late;
  assign post_from_rx = event_half[5] || event_block_late[2] || event_row_late;
  assign post_negate = event_block_late[1];
  assign post_tap = event_row[5] || event_row_late;
  assign post_source = (post_from_rx ? acc_rx : acc_tx) ^ {48{post_negate}};
  assign post_round = (out_shift != 5'd0) ? (48'd1 << (out_shift - 5'd1)) : 48'd0;

  always_comb begin
    if (post_tap) begin
      post_shift_in = {1'b0, out_shift};
      post_addr_in = {lane, out_row};
    end else begin
      post_shift_in = {1'b0, vec_shift} + (post_from_rx ? 6'd1 : 6'd2);
      post_addr_in = {out_block[4], event_block_late[1] || event_block_late[2], out_block[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      post_valid <= '0;
    end else begin
      post_valid <= {post_valid[3:1], post_go};
    end
  end

  always_ff @(posedge gated_clk) begin
    post_low <= {1'b0, post_source[23:0]} + {1'b0, post_tap ? post_round[23:0] : 24'd0} + {24'd0, post_negate};
    post_high <= post_source[47:24];
    post_rx <= {post_rx[3:1], post_from_rx};
    post_tap_stage <= {post_tap_stage[2:1], post_tap};
    post_unit <= {post_unit[2:1], post_tap && !post_from_rx && out_row == main_tap};
    post_shift[1] <= post_shift_in;
    post_shift[2] <= post_shift[1];
    post_addr[1] <= post_addr_in;
    post_addr[2] <= post_addr[1];
    post_addr[3] <= post_addr[2];
    post_addr[4] <= post_addr[3];
  end

  // high half
  always_ff @(posedge gated_clk) begin
    post_sum <= {post_high + (post_tap_stage[1] ? post_round[47:24] : 24'd0) + {23'd0, post_low[24]}, post_low[23:0]};
  end

  // shift
  logic signed [47:0] post_shifted;

  always_ff @(posedge gated_clk) begin
    post_shifted <= $signed(post_sum) >>> post_shift[2];
  end

  // unit impulse and saturation
  logic [47:0] post_biased;
  logic [27:0] post_sat_tap;
  logic [17:0] post_sat_vector;
  logic [27:0] post_result;

  assign post_biased = {post_shifted[47:24] + {23'd0, post_unit[3]}, post_shifted[23:0]};
  assign post_sat_tap = (post_biased[47:27] == {21{post_biased[47]}}) ? post_biased[27:0] : {post_biased[47], {27{~post_biased[47]}}};
  assign post_sat_vector = (post_biased[47:17] == {31{post_biased[47]}}) ? post_biased[17:0] : {post_biased[47], {17{~post_biased[47]}}};

  always_ff @(posedge gated_clk) begin
    post_result <= post_tap_stage[3] ? post_sat_tap : {{10{post_sat_vector[17]}}, post_sat_vector};
  end

  // tap RAM port, where vector loads and result writes never overlap
  assign tap_ce = post_valid[4] ? {post_rx[4], !post_rx[4]} : {2{issue_load}};
  assign tap_we = post_valid[4];
  assign tap_addr = post_valid[4] ? post_addr[4] : {lane, slot[3:0]};
  assign tap_wdata = post_result;

  assign pipeline_busy = (|tag_sum) || (|tag_row) || (|tag_load) || (|event_half) || (|event_block) || (|event_row) || (|event_block_late) || event_row_late || (|post_valid);

  // one gate for the datapath
  lbc_clock_gate u_clock_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

endmodule
