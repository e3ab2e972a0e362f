module monsoon_lbc #(
  parameter int CLUSTERS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [31:0] cap_xi_data,
  input  logic [31:0] cap_xq_data,
  input  logic [31:0] cap_yi_data,
  input  logic [31:0] cap_yq_data,
  input  logic        cap_xi_valid,
  input  logic        cap_xq_valid,
  input  logic        cap_yi_valid,
  input  logic        cap_yq_valid,
  output logic        tx_fclk,
  output logic [31:0] pat_xi_data,
  output logic [31:0] pat_xq_data,
  output logic [31:0] pat_yi_data,
  output logic [31:0] pat_yq_data,
  output logic        pat_xi_valid,
  output logic        pat_xq_valid,
  output logic        pat_yi_valid,
  output logic        pat_yq_valid,
  output logic        coef_tx_valid,
  output logic [5:0]  coef_tx_addr,
  output logic [27:0] coef_tx_data,
  input  logic        coef_tx_ready,
  output logic        coef_rx_valid,
  output logic [5:0]  coef_rx_addr,
  output logic [27:0] coef_rx_data,
  input  logic        coef_rx_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // clocks and resets
  logic core_rst;
  logic tx_div;
  logic tx_clk;
  logic tx_rst;
  logic rx_clk;
  logic rx_rst;
  logic h_clk;
  logic h_rst;

  lbc_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst    (core_rst)
  );

  // The divider stops six core cycles after the core reset, so that tx_rst
  // reaches the pattern flops and the align toggle while tx_clk still runs.
  // The delay is even, so tx_clk keeps its phase to the frame counter.
  logic [5:0] divider_hold;

  always_ff @(posedge core_clk) begin
    divider_hold <= {divider_hold[4:0], core_rst};
  end

  lbc_clock_div2 u_tx_div (
    .clk     (core_clk),
    .rst     (divider_hold[5]),
    .clk_div (tx_div)
  );

  lbc_clock_mux u_tx_mux (
    .clk_in    (tx_div),
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clk)
  );

  lbc_reset_sync u_tx_reset (
    .clk    (tx_clk),
    .arst_n (!core_rst),
    .rst    (tx_rst)
  );

  BUFx4_ASAP7_75t_R u_tx_fclk_buffer (
    .A (tx_clk),
    .Y (tx_fclk)
  );

  lbc_clock_mux u_rx_mux (
    .clk_in    (rx_fclk),
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk)
  );

  lbc_reset_sync u_rx_reset (
    .clk    (rx_clk),
    .arst_n (rx_rst_n),
    .rst    (rx_rst)
  );

  lbc_clock_mux u_h_mux (
    .clk_in    (hclk),
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (h_clk)
  );

  assign h_rst = !hresetn;

  // hresetn carries the AHB input budget, so the core sees a registered copy
  // launched on the same hclk edge that clears the request toggle
  logic host_in_reset;

  always_ff @(posedge h_clk) begin
    host_in_reset <= h_rst;
  end

  // frame counter
  logic [2:0] frame;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame <= '0;
    end else begin
      frame <= frame + 3'd1;
    end
  end

  // AHB slave and registers
  logic                  req_toggle;
  logic [15:0]           req_addr;
  logic                  req_write;
  logic [31:0]           req_wdata;
  logic                  ack_toggle;
  logic [31:0]           ack_rdata;
  logic                  ack_error;
  logic                  core_irq;

  lbc_ahb_slave u_ahb_slave (
    .clk           (h_clk),
    .rst           (h_rst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_in_reset (core_rst),
    .core_irq      (core_irq)
  );

  logic                  busy;
  logic                  pattern_run;
  logic                  aligned;
  logic                  phase_req;
  logic [1:0]            req_phase;
  logic                  cancel_pending;
  logic [3:0]            outcome;
  logic [1:0]            coef_stall;
  logic                  set_done;
  logic                  set_error;
  logic                  set_phase;
  logic                  engine_idle;
  logic                  cmd_abort;
  logic                  cmd_stop;
  logic                  cmd_align;
  logic                  cmd_start;
  logic                  cmd_phase_ack;
  logic [7:0]            capture_beat;
  logic [9:0]            lag_base;
  logic [15:0]           settle;
  logic [19:0]           capture_timeout;
  logic [15:0]           coef_timeout;
  logic [3:0]            corr_shift;
  logic [4:0]            vec_shift;
  logic [4:0]            out_shift;
  logic [3:0]            main_tap;
  logic [31:0][17:0]     weight;
  logic [3:0]            win_pattern_ce;
  logic                  win_gram_ce;
  logic [3:0]            win_result_ce;
  logic [1:0]            win_tap_ce;
  logic [3:0][1:0]       win_capture_ce;
  logic                  win_we;
  logic [7:0]            win_addr;
  logic [31:0]           win_wdata;
  logic [31:0]           win_staging;
  logic [3:0][63:0]      pattern_rdata;
  logic [31:0]           gram_rdata;
  logic [3:0][31:0]      result_rdata;
  logic [1:0][27:0]      tap_rdata;
  logic [3:0][1:0][63:0] capture_rdata;

  lbc_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .h_rst           (host_in_reset),
    .req_toggle      (req_toggle),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .irq             (core_irq),
    .busy            (busy),
    .pattern_run     (pattern_run),
    .aligned         (aligned),
    .phase_req       (phase_req),
    .req_phase       (req_phase),
    .cancel_pending  (cancel_pending),
    .outcome         (outcome),
    .coef_stall      (coef_stall),
    .set_done        (set_done),
    .set_error       (set_error),
    .set_phase       (set_phase),
    .engine_idle     (engine_idle),
    .cmd_abort       (cmd_abort),
    .cmd_stop        (cmd_stop),
    .cmd_align       (cmd_align),
    .cmd_start       (cmd_start),
    .cmd_phase_ack   (cmd_phase_ack),
    .capture_beat    (capture_beat),
    .lag_base        (lag_base),
    .settle          (settle),
    .capture_timeout (capture_timeout),
    .coef_timeout    (coef_timeout),
    .corr_shift      (corr_shift),
    .vec_shift       (vec_shift),
    .out_shift       (out_shift),
    .main_tap        (main_tap),
    .weight          (weight),
    .win_pattern_ce  (win_pattern_ce),
    .win_gram_ce     (win_gram_ce),
    .win_result_ce   (win_result_ce),
    .win_tap_ce      (win_tap_ce),
    .win_capture_ce  (win_capture_ce),
    .win_we          (win_we),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_staging     (win_staging),
    .pattern_rdata   (pattern_rdata),
    .gram_rdata      (gram_rdata),
    .result_rdata    (result_rdata),
    .tap_rdata       (tap_rdata),
    .capture_rdata   (capture_rdata)
  );

  // sequencer
  logic       pattern_start;
  logic       pattern_stop;
  logic       cap_req_toggle;
  logic       cap_req_buffer;
  logic [7:0] cap_req_beat;
  logic       cap_cancel_toggle;
  logic       cap_cancel_tag;
  logic       cap_done_toggle;
  logic [1:0] cap_done_status;
  logic       align_toggle;
  logic       align_ack_toggle;
  logic       rx_in_reset;
  logic       corr_start;
  logic [1:0] corr_phase;
  logic [9:0] corr_lag_base;
  logic       corr_abort;
  logic       corr_busy;
  logic       corr_done;
  logic       solver_start;
  logic       solver_abort;
  logic       solver_busy;
  logic       solver_done;
  logic       writer_start;
  logic       writer_abort;
  logic       writer_busy;
  logic       writer_done;
  logic       writer_timeout;
  logic [1:0] writer_stalled;

  lbc_sequencer u_sequencer (
    .clk               (core_clk),
    .rst               (core_rst),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .cmd_phase_ack     (cmd_phase_ack),
    .cmd_align         (cmd_align),
    .cmd_stop          (cmd_stop),
    .settle            (settle),
    .capture_timeout   (capture_timeout),
    .capture_beat      (capture_beat),
    .lag_base          (lag_base),
    .busy              (busy),
    .aligned           (aligned),
    .phase_req         (phase_req),
    .req_phase         (req_phase),
    .cancel_pending    (cancel_pending),
    .outcome           (outcome),
    .set_done          (set_done),
    .set_error         (set_error),
    .set_phase         (set_phase),
    .pattern_start     (pattern_start),
    .pattern_stop      (pattern_stop),
    .cap_req_toggle    (cap_req_toggle),
    .cap_req_buffer    (cap_req_buffer),
    .cap_req_beat      (cap_req_beat),
    .cap_cancel_toggle (cap_cancel_toggle),
    .cap_cancel_tag    (cap_cancel_tag),
    .cap_done_toggle   (cap_done_toggle),
    .cap_done_status   (cap_done_status),
    .align_ack_toggle  (align_ack_toggle),
    .rx_in_reset       (rx_in_reset),
    .corr_start        (corr_start),
    .corr_phase        (corr_phase),
    .corr_lag_base     (corr_lag_base),
    .corr_abort        (corr_abort),
    .corr_done         (corr_done),
    .solver_start      (solver_start),
    .solver_abort      (solver_abort),
    .solver_done       (solver_done),
    .writer_start      (writer_start),
    .writer_abort      (writer_abort),
    .writer_done       (writer_done),
    .writer_timeout    (writer_timeout),
    .writer_stalled    (writer_stalled),
    .coef_stall        (coef_stall)
  );

  // Memory windows wait for every unit to drain, because the units may
  // still finish RAM requests in the cycles after an abort.
  assign engine_idle = !busy && !corr_busy && !solver_busy && !writer_busy;

  // pattern units
  logic              read_ce;
  logic [6:0]        read_addr;
  logic              word_load;
  logic              beat_load;
  logic              beat_high;
  logic              beat_keep;
  logic              send_valid;
  logic [3:0]        lane_pat_ce;
  logic [3:0][6:0]   lane_pat_addr;
  logic [3:0][31:0]  pat_data;
  logic [3:0]        pat_valid;

  lbc_pattern_ctrl u_pattern_ctrl (
    .clk           (core_clk),
    .rst           (core_rst),
    .tx_clk        (tx_clk),
    .tx_rst        (tx_rst),
    .frame         (frame),
    .pattern_start (pattern_start),
    .pattern_stop  (pattern_stop),
    .pattern_run   (pattern_run),
    .read_ce       (read_ce),
    .read_addr     (read_addr),
    .word_load     (word_load),
    .beat_load     (beat_load),
    .beat_high     (beat_high),
    .beat_keep     (beat_keep),
    .send_valid    (send_valid),
    .align_toggle  (align_toggle)
  );

  for (genvar t = 0; t < 4; t++) begin : g_pattern_lane
    lbc_pattern_lane u_pattern_lane (
      .clk        (core_clk),
      .rst        (core_rst),
      .tx_clk     (tx_clk),
      .tx_rst     (tx_rst),
      .read_ce    (read_ce),
      .read_addr  (read_addr),
      .word_load  (word_load),
      .beat_load  (beat_load),
      .beat_high  (beat_high),
      .beat_keep  (beat_keep),
      .send_valid (send_valid),
      .pat_ce     (lane_pat_ce[t]),
      .pat_addr   (lane_pat_addr[t]),
      .pat_rdata  (pattern_rdata[t]),
      .pat_data   (pat_data[t]),
      .pat_valid  (pat_valid[t])
    );
  end

  assign pat_xi_data = pat_data[0];
  assign pat_xq_data = pat_data[1];
  assign pat_yi_data = pat_data[2];
  assign pat_yq_data = pat_data[3];
  assign pat_xi_valid = pat_valid[0];
  assign pat_xq_valid = pat_valid[1];
  assign pat_yi_valid = pat_valid[2];
  assign pat_yq_valid = pat_valid[3];

  // capture units
  logic [3:0][31:0]  cap_data;
  logic [3:0]        cap_valid;
  logic [3:0]        lane_valid;
  logic              write_enable;
  logic              write_accept;
  logic              write_buffer;
  logic [7:0]        write_index;
  logic [3:0][1:0]   cap_wen;
  logic [3:0][6:0]   cap_waddr;
  logic [3:0][63:0]  cap_wdata;
  logic [3:0][63:0]  cap_wmask;

  assign cap_data = {cap_yq_data, cap_yi_data, cap_xq_data, cap_xi_data};
  assign cap_valid = {cap_yq_valid, cap_yi_valid, cap_xq_valid, cap_xi_valid};

  lbc_capture_ctrl u_capture_ctrl (
    .clk               (rx_clk),
    .rst               (rx_rst),
    .cap_req_toggle    (cap_req_toggle),
    .cap_req_buffer    (cap_req_buffer),
    .cap_req_beat      (cap_req_beat),
    .cap_cancel_toggle (cap_cancel_toggle),
    .cap_cancel_tag    (cap_cancel_tag),
    .core_in_reset     (core_rst),
    .align_toggle      (align_toggle),
    .cap_done_toggle   (cap_done_toggle),
    .cap_done_status   (cap_done_status),
    .align_ack_toggle  (align_ack_toggle),
    .rx_in_reset       (rx_in_reset),
    .lane_valid        (lane_valid),
    .write_enable      (write_enable),
    .write_accept      (write_accept),
    .write_buffer      (write_buffer),
    .write_index       (write_index)
  );

  for (genvar r = 0; r < 4; r++) begin : g_capture_lane
    lbc_capture_lane u_capture_lane (
      .clk          (rx_clk),
      .rst          (rx_rst),
      .scan_en      (scan_en),
      .cap_data     (cap_data[r]),
      .cap_valid    (cap_valid[r]),
      .beat_valid   (lane_valid[r]),
      .write_enable (write_enable),
      .write_accept (write_accept),
      .write_buffer (write_buffer),
      .write_index  (write_index),
      .wen          (cap_wen[r]),
      .waddr        (cap_waddr[r]),
      .wdata        (cap_wdata[r]),
      .wmask        (cap_wmask[r])
    );
  end

  // correlator
  logic [3:0]        corr_pat_ce;
  logic [3:0][6:0]   corr_pat_addr;
  logic [3:0]        corr_cap_ce;
  logic [3:0][6:0]   corr_cap_addr;
  logic [3:0][63:0]  corr_cap_rdata;
  logic              corr_res_ce;
  logic [7:0]        corr_res_addr;
  logic [31:0]       corr_res_wdata;

  lbc_correlator #(
    .CLUSTERS (CLUSTERS)
  ) u_correlator (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .frame     (frame),
    .start     (corr_start),
    .phase     (corr_phase),
    .lag_base  (corr_lag_base),
    .abort     (corr_abort),
    .busy      (corr_busy),
    .done      (corr_done),
    .pat_ce    (corr_pat_ce),
    .pat_addr  (corr_pat_addr),
    .pat_rdata (pattern_rdata),
    .cap_ce    (corr_cap_ce),
    .cap_addr  (corr_cap_addr),
    .cap_rdata (corr_cap_rdata),
    .res_ce    (corr_res_ce),
    .res_addr  (corr_res_addr),
    .res_wdata (corr_res_wdata)
  );

  // solver
  logic [3:0]        solver_res_ce;
  logic [7:0]        solver_res_addr;
  logic              solver_gram_ce;
  logic [7:0]        solver_gram_addr;
  logic [1:0]        solver_tap_ce;
  logic              solver_tap_we;
  logic [5:0]        solver_tap_addr;
  logic [27:0]       solver_tap_wdata;

  lbc_solver u_solver (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .start      (solver_start),
    .abort      (solver_abort),
    .busy       (solver_busy),
    .done       (solver_done),
    .weight     (weight),
    .corr_shift (corr_shift),
    .vec_shift  (vec_shift),
    .out_shift  (out_shift),
    .main_tap   (main_tap),
    .res_ce     (solver_res_ce),
    .res_addr   (solver_res_addr),
    .res_rdata  (result_rdata),
    .gram_ce    (solver_gram_ce),
    .gram_addr  (solver_gram_addr),
    .gram_rdata (gram_rdata[23:0]),
    .tap_ce     (solver_tap_ce),
    .tap_we     (solver_tap_we),
    .tap_addr   (solver_tap_addr),
    .tap_wdata  (solver_tap_wdata),
    .tap_rdata  (tap_rdata)
  );

  // coefficient writer
  logic [1:0]        writer_tap_ce;
  logic [1:0][5:0]   writer_tap_addr;
  logic [1:0]        coef_valid;
  logic [1:0][5:0]   coef_addr;
  logic [1:0][27:0]  coef_data;

  lbc_coef_writer u_coef_writer (
    .clk        (core_clk),
    .rst        (core_rst),
    .start      (writer_start),
    .abort      (writer_abort),
    .timeout    (coef_timeout),
    .busy       (writer_busy),
    .done       (writer_done),
    .timed_out  (writer_timeout),
    .stalled    (writer_stalled),
    .tap_ce     (writer_tap_ce),
    .tap_addr   (writer_tap_addr),
    .tap_rdata  (tap_rdata),
    .coef_valid (coef_valid),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .coef_ready ({coef_rx_ready, coef_tx_ready})
  );

  assign coef_tx_valid = coef_valid[0];
  assign coef_tx_addr = coef_addr[0];
  assign coef_tx_data = coef_data[0];
  assign coef_rx_valid = coef_valid[1];
  assign coef_rx_addr = coef_addr[1];
  assign coef_rx_data = coef_data[1];

  // Each memory's users keep to their own slots or engine states, so one
  // request at most is active and the selection is an AND-OR of the users.

  // pattern RAMs
  logic [63:0] pattern_wdata;

  always_ff @(posedge core_clk) begin
    if (|win_pattern_ce) begin
      pattern_wdata <= {win_wdata, win_staging};
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_pattern
    logic       ce;
    logic       we;
    logic [6:0] addr;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= lane_pat_ce[t] || corr_pat_ce[t] || win_pattern_ce[t];
        we <= win_pattern_ce[t] && win_we;
      end
    end

    always_ff @(posedge core_clk) begin
      addr <= ({7{lane_pat_ce[t]}} & lane_pat_addr[t]) | ({7{corr_pat_ce[t]}} & corr_pat_addr[t]) | ({7{win_pattern_ce[t]}} & win_addr[6:0]);
    end

    lbc_sram_128x64 u_pattern_ram (
      .clk       (core_clk),
      .test_mode (test_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (pattern_wdata),
      .rdata     (pattern_rdata[t])
    );
  end

  // capture RAMs, read by the correlator from buffer phase mod 2
  for (genvar r = 0; r < 4; r++) begin : g_capture
    logic [1:0] ren;
    logic [6:0] raddr;
    logic [1:0] corr_ce;

    assign corr_ce[0] = corr_cap_ce[r] && !corr_phase[0];
    assign corr_ce[1] = corr_cap_ce[r] && corr_phase[0];
    assign corr_cap_rdata[r] = capture_rdata[r][corr_phase[0]];

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ren <= '0;
      end else begin
        ren <= corr_ce | win_capture_ce[r];
      end
    end

    always_ff @(posedge core_clk) begin
      raddr <= ({7{corr_cap_ce[r]}} & corr_cap_addr[r]) | ({7{|win_capture_ce[r]}} & win_addr[6:0]);
    end

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      lbc_regfile_128x64 u_capture_ram (
        .wclk      (rx_clk),
        .rclk      (core_clk),
        .test_mode (test_mode),
        .wen       (cap_wen[r][b]),
        .waddr     (cap_waddr[r]),
        .wdata     (cap_wdata[r]),
        .wmask     (cap_wmask[r]),
        .ren       (ren[b]),
        .raddr     (raddr),
        .rdata     (capture_rdata[r][b])
      );
    end
  end

  // result RAMs, written by the correlator in its phase
  logic [7:0]  result_addr;
  logic [31:0] result_wdata;

  always_ff @(posedge core_clk) begin
    result_addr <= ({8{corr_res_ce}} & corr_res_addr) | ({8{|solver_res_ce}} & solver_res_addr) | ({8{|win_result_ce}} & win_addr);
  end

  always_ff @(posedge core_clk) begin
    if (corr_res_ce) begin
      result_wdata <= corr_res_wdata;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_result
    logic ce;
    logic we;
    logic corr_write;

    assign corr_write = corr_res_ce && corr_phase == 2'(p);

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= corr_write || solver_res_ce[p] || win_result_ce[p];
        we <= corr_write;
      end
    end

    lbc_sram_256x32 u_result_ram (
      .clk       (core_clk),
      .test_mode (test_mode),
      .ce        (ce),
      .we        (we),
      .addr      (result_addr),
      .wdata     (result_wdata),
      .rdata     (result_rdata[p])
    );
  end

  // inverse Gram RAM
  logic        gram_ce;
  logic        gram_we;
  logic [7:0]  gram_addr;
  logic [31:0] gram_wdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gram_ce <= 1'b0;
      gram_we <= 1'b0;
    end else begin
      gram_ce <= solver_gram_ce || win_gram_ce;
      gram_we <= win_gram_ce && win_we;
    end
  end

  always_ff @(posedge core_clk) begin
    gram_addr <= ({8{solver_gram_ce}} & solver_gram_addr) | ({8{win_gram_ce}} & win_addr);
  end

  always_ff @(posedge core_clk) begin
    if (win_gram_ce) begin
      gram_wdata <= win_wdata;
    end
  end

  lbc_sram_256x32 u_gram_ram (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (gram_ce),
    .we        (gram_we),
    .addr      (gram_addr),
    .wdata     (gram_wdata),
    .rdata     (gram_rdata)
  );

  // tap RAMs, 0 transmit and 1 receive
  logic [27:0] tap_wdata;

  always_ff @(posedge core_clk) begin
    if (solver_tap_we) begin
      tap_wdata <= solver_tap_wdata;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_tap
    logic       ce;
    logic       we;
    logic [5:0] addr;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= solver_tap_ce[k] || writer_tap_ce[k] || win_tap_ce[k];
        we <= solver_tap_ce[k] && solver_tap_we;
      end
    end

    always_ff @(posedge core_clk) begin
      addr <= ({6{solver_tap_ce[k]}} & solver_tap_addr) | ({6{writer_tap_ce[k]}} & writer_tap_addr[k]) | ({6{win_tap_ce[k]}} & win_addr[5:0]);
    end

    lbc_sram_64x28 u_tap_ram (
      .clk       (core_clk),
      .test_mode (test_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (tap_wdata),
      .rdata     (tap_rdata[k])
    );
  end

endmodule
