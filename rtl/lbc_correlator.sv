module lbc_correlator #(
  parameter int CLUSTERS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       frame,
  input  logic             start,
  input  logic [1:0]       phase,
  input  logic [9:0]       lag_base,
  input  logic             abort,
  output logic             busy,
  output logic             done,
  output logic [3:0]       pat_ce,
  output logic [3:0][6:0]  pat_addr,
  input  logic [3:0][63:0] pat_rdata,
  output logic [3:0]       cap_ce,
  output logic [3:0][6:0]  cap_addr,
  input  logic [3:0][63:0] cap_rdata,
  output logic             res_ce,
  output logic [7:0]       res_addr,
  output logic [31:0]      res_wdata
);

  // clusters start 9 cycles apart, so each one's slots repeat in its own
  // frame position and each drains alone into the result RAM.
  localparam int SPACING = 9;
  localparam int LAUNCH_END = SPACING * (CLUSTERS - 1);

  logic                       armed;
  logic                       launching;
  logic [5:0]                 launch;
  logic                       running;
  logic [CLUSTERS-1:0]        go;
  logic [CLUSTERS-1:0]        cluster_busy;

  logic [CLUSTERS-1:0]        pat_req;
  logic [CLUSTERS-1:0][1:0]   pat_lane;
  logic [CLUSTERS-1:0][6:0]   pat_word;
  logic [CLUSTERS-1:0]        cap_req;
  logic [CLUSTERS-1:0][1:0]   cap_lane;
  logic [CLUSTERS-1:0][6:0]   cap_word;
  logic [CLUSTERS-1:0]        res_valid;
  logic [CLUSTERS-1:0][7:0]   cluster_res_addr;
  logic [CLUSTERS-1:0][31:0]  cluster_res_data;

  logic                       pat_any;
  logic [1:0]                 pat_lane_any;
  logic [6:0]                 pat_addr_any;
  logic                       cap_any;
  logic [1:0]                 cap_lane_any;
  logic [6:0]                 cap_addr_any;
  logic [2:0][1:0]            pat_lane_delay;
  logic [2:0][1:0]            cap_lane_delay;
  logic [63:0]                tx_word;
  logic [63:0]                rx_word;

  logic                       res_any;
  logic [7:0]                 res_addr_any;
  logic [31:0]                res_data_any;

  // start, aligned so that cluster 0 starts in frame 0
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      armed <= 1'b0;
      launching <= 1'b0;
      launch <= 6'd0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        armed <= 1'b1;
        running <= 1'b1;
      end
      if (armed && frame == 3'd7) begin
        armed <= 1'b0;
        launching <= 1'b1;
        launch <= 6'd1;
      end else if (launching) begin
        launch <= launch + 6'd1;
        if (launch == 6'(LAUNCH_END)) begin
          launching <= 1'b0;
        end
      end
      if (running && !armed && !launching && cluster_busy == '0 && !res_ce && !done) begin
        done <= 1'b1;
        running <= 1'b0;
      end
    end
  end

  assign busy = running;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    if (c == 0) begin : g_first
      assign go[c] = armed && frame == 3'd7;
    end else begin : g_later
      assign go[c] = launching && launch == 6'(SPACING * c);
    end

    lbc_corr_cluster #(
      .INDEX    (c),
      .CLUSTERS (CLUSTERS)
    ) u_cluster (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .go        (go[c]),
      .abort     (abort),
      .lag_base  (lag_base),
      .tx_word   (tx_word),
      .rx_word   (rx_word),
      .busy      (cluster_busy[c]),
      .pat_req   (pat_req[c]),
      .pat_lane  (pat_lane[c]),
      .pat_addr  (pat_word[c]),
      .cap_req   (cap_req[c]),
      .cap_lane  (cap_lane[c]),
      .cap_addr  (cap_word[c]),
      .res_valid (res_valid[c]),
      .res_addr  (cluster_res_addr[c]),
      .res_data  (cluster_res_data[c])
    );
  end

  // at most one cluster reads each kind of RAM in a cycle, because every
  // cluster keeps to its own slot.
  always_comb begin
    pat_any = 1'b0;
    pat_lane_any = 2'd0;
    pat_addr_any = 7'd0;
    cap_any = 1'b0;
    cap_lane_any = 2'd0;
    cap_addr_any = 7'd0;
    res_any = 1'b0;
    res_addr_any = 8'd0;
    res_data_any = 32'd0;
    for (int c = 0; c < CLUSTERS; c++) begin
      pat_any = pat_any | pat_req[c];
      pat_lane_any = pat_lane_any | ({2{pat_req[c]}} & pat_lane[c]);
      pat_addr_any = pat_addr_any | ({7{pat_req[c]}} & pat_word[c]);
      cap_any = cap_any | cap_req[c];
      cap_lane_any = cap_lane_any | ({2{cap_req[c]}} & cap_lane[c]);
      cap_addr_any = cap_addr_any | ({7{cap_req[c]}} & cap_word[c]);
      res_any = res_any | res_valid[c];
      res_addr_any = res_addr_any | ({8{res_valid[c]}} & cluster_res_addr[c]);
      res_data_any = res_data_any | ({32{res_valid[c]}} & cluster_res_data[c]);
    end
  end

  // RAM requests
  for (genvar t = 0; t < 4; t++) begin : g_lane
    assign pat_ce[t] = pat_any && pat_lane_any == 2'(t);
    assign pat_addr[t] = pat_addr_any;
    assign cap_ce[t] = cap_any && cap_lane_any == 2'(t);
    assign cap_addr[t] = cap_addr_any;
  end

  // read data lane, three cycles after the request
  always_ff @(posedge clk) begin
    pat_lane_delay <= {pat_lane_delay[1:0], pat_lane_any};
    cap_lane_delay <= {cap_lane_delay[1:0], cap_lane_any};
  end

  assign tx_word = pat_rdata[pat_lane_delay[2]];
  assign rx_word = cap_rdata[cap_lane_delay[2]];

  // result writes
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      res_ce <= 1'b0;
    end else begin
      res_ce <= res_any;
    end
  end

  always_ff @(posedge clk) begin
    res_addr <= res_addr_any;
    res_wdata <= res_data_any;
  end

endmodule
