module lbc_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic        cmd_phase_ack,
  input  logic        cmd_align,
  input  logic        cmd_stop,
  input  logic [15:0] settle,
  input  logic [19:0] capture_timeout,
  input  logic [7:0]  capture_beat,
  input  logic [9:0]  lag_base,
  output logic        busy,
  output logic        aligned,
  output logic        phase_req,
  output logic [1:0]  req_phase,
  output logic        cancel_pending,
  output logic [3:0]  outcome,
  output logic        set_done,
  output logic        set_error,
  output logic        set_phase,
  output logic        pattern_start,
  output logic        pattern_stop,
  output logic        cap_req_toggle,
  output logic        cap_req_buffer,
  output logic [7:0]  cap_req_beat,
  output logic        cap_cancel_toggle,
  output logic        cap_cancel_tag,
  input  logic        cap_done_toggle,
  input  logic [1:0]  cap_done_status,
  input  logic        align_ack_toggle,
  input  logic        rx_in_reset,
  output logic        corr_start,
  output logic [1:0]  corr_phase,
  output logic [9:0]  corr_lag_base,
  output logic        corr_abort,
  input  logic        corr_done,
  output logic        solver_start,
  output logic        solver_abort,
  input  logic        solver_done,
  output logic        writer_start,
  output logic        writer_abort,
  input  logic        writer_done,
  input  logic        writer_timeout,
  input  logic [1:0]  writer_stalled,
  output logic [1:0]  coef_stall
);

  localparam logic [3:0] OUTCOME_OK = 4'd1;
  localparam logic [3:0] OUTCOME_ABORTED = 4'd2;
  localparam logic [3:0] OUTCOME_CAPTURE_TIMEOUT = 4'd3;
  localparam logic [3:0] OUTCOME_CAPTURE_GAP = 4'd4;
  localparam logic [3:0] OUTCOME_COEF_TIMEOUT = 4'd5;
  localparam logic [3:0] OUTCOME_RX_RESET = 4'd6;
  localparam logic [3:0] OUTCOME_REFUSED = 4'd7;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    BUFFER,
    CAPTURE,
    PHASE,
    FINISH,
    SOLVE,
    WRITE
  } state_t;

  state_t      state;
  logic [1:0]  capture_phase;
  logic [2:0]  captured;
  logic [2:0]  correlated;
  logic        corr_running;
  logic [15:0] settle_count;
  logic [19:0] timer;

  // capture side synchronizers
  logic done_sync;
  logic done_seen;
  logic align_sync;
  logic align_seen;
  logic rx_reset_seen;
  logic capture_done;
  logic align_done;

  lbc_sync #(.STAGES(4)) u_done_sync (
    .clk (clk),
    .d   (cap_done_toggle),
    .q   (done_sync)
  );

  lbc_sync #(.STAGES(4)) u_align_sync (
    .clk (clk),
    .d   (align_ack_toggle),
    .q   (align_sync)
  );

  lbc_sync #(.STAGES(2)) u_rx_reset_sync (
    .clk (clk),
    .d   (rx_in_reset),
    .q   (rx_reset_seen)
  );

  assign capture_done = !rx_reset_seen && done_sync != done_seen;
  assign align_done = !rx_reset_seen && align_sync != align_seen;

  always_ff @(posedge clk) begin
    done_seen <= done_sync;
    align_seen <= align_sync;
  end

  // The writer's ending depends on the coefficient ready inputs, which arrive
  // late in the cycle, so it is registered before it stops the other units.
  // The writer drops valid on its own in the cycle after a timeout.
  logic writer_timeout_seen;
  logic writer_done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_timeout_seen <= 1'b0;
      writer_done_seen <= 1'b0;
    end else begin
      writer_timeout_seen <= writer_timeout;
      writer_done_seen <= writer_done;
    end
  end

  // Channels that stalled, for STATUS. The mask is loaded with the registered
  // timeout, in the cycle in which OUTCOME takes COEF_TIMEOUT, and reads 0
  // under any other outcome, so the field changes exactly when OUTCOME does.
  logic [1:0] stall_mask;

  always_ff @(posedge clk) begin
    if (writer_timeout_seen) begin
      stall_mask <= writer_stalled;
    end
  end

  assign coef_stall = outcome == OUTCOME_COEF_TIMEOUT ? stall_mask : 2'b00;

  // end of a calibration
  logic       start_ok;
  logic       capture_ok;
  logic       stop;
  logic [3:0] stop_outcome;
  logic       cancel;

  assign start_ok = state == IDLE && cmd_start && aligned && !cancel_pending;
  assign capture_ok = capture_done && cap_done_status == 2'd0;

  always_comb begin
    stop = 1'b1;
    stop_outcome = OUTCOME_OK;
    if (state == IDLE) begin
      stop = 1'b0;
    end else if (cmd_abort) begin
      stop_outcome = OUTCOME_ABORTED;
    end else if (rx_reset_seen) begin
      stop_outcome = OUTCOME_RX_RESET;
    end else if (state == CAPTURE && capture_done && !capture_ok) begin
      stop_outcome = OUTCOME_CAPTURE_GAP;
    end else if (state == CAPTURE && !capture_done && {1'b0, timer} + 21'd1 >= {1'b0, capture_timeout}) begin
      stop_outcome = OUTCOME_CAPTURE_TIMEOUT;
    end else if (state == WRITE && writer_timeout_seen) begin
      stop_outcome = OUTCOME_COEF_TIMEOUT;
    end else if (state == WRITE && writer_done_seen) begin
      stop_outcome = OUTCOME_OK;
    end else begin
      stop = 1'b0;
    end
  end

  // A capture still outstanding at the end is cancelled, unless the capture
  // logic is in reset and forgets it anyway.
  assign cancel = stop && state == CAPTURE && !capture_done && !rx_reset_seen;

  assign set_done = stop && stop_outcome == OUTCOME_OK;
  assign set_error = (stop && stop_outcome != OUTCOME_OK) || (state == IDLE && cmd_start && !start_ok);
  assign set_phase = state == CAPTURE && capture_ok && !stop && capture_phase != 2'd3;
  assign corr_abort = stop;
  assign solver_abort = stop;
  assign writer_abort = stop;

  // calibration sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      capture_phase <= '0;
      captured <= '0;
      settle_count <= '0;
      timer <= '0;
      phase_req <= 1'b0;
      req_phase <= '0;
      outcome <= '0;
    end else if (stop) begin
      state <= IDLE;
      phase_req <= 1'b0;
      outcome <= stop_outcome;
    end else begin
      case (state)
        IDLE: begin
          capture_phase <= '0;
          captured <= '0;
          settle_count <= settle;
          if (start_ok) begin
            state <= SETTLE;
          end else if (cmd_start) begin
            outcome <= OUTCOME_REFUSED;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 16'd1;
          if (settle_count == 16'd0) begin
            state <= BUFFER;
          end
        end
        BUFFER: begin
          timer <= '0;
          if ({1'b0, correlated} + 4'd1 >= {2'b00, capture_phase}) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          timer <= timer + 20'd1;
          if (capture_ok) begin
            captured <= captured + 3'd1;
            if (capture_phase == 2'd3) begin
              state <= FINISH;
            end else begin
              state <= PHASE;
              phase_req <= 1'b1;
              req_phase <= capture_phase + 2'd1;
              capture_phase <= capture_phase + 2'd1;
            end
          end
        end
        PHASE: begin
          settle_count <= settle;
          if (cmd_phase_ack) begin
            state <= SETTLE;
            phase_req <= 1'b0;
          end
        end
        FINISH: begin
          if (correlated == 3'd4) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solver_done) begin
            state <= WRITE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign solver_start = state == FINISH && correlated == 3'd4 && !stop;
  assign writer_start = state == SOLVE && solver_done && !stop;

  // capture request and cancel
  // The cancel carries the request toggle of the capture that it ends, so
  // that the capture side can match the two in whichever order they cross.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_req_toggle <= 1'b0;
      cap_cancel_toggle <= 1'b0;
      cap_cancel_tag <= 1'b0;
    end else begin
      if (state == BUFFER && !stop && {1'b0, correlated} + 4'd1 >= {2'b00, capture_phase}) begin
        cap_req_toggle <= !cap_req_toggle;
      end
      if (cancel) begin
        cap_cancel_toggle <= !cap_cancel_toggle;
        cap_cancel_tag <= cap_req_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUFFER) begin
      cap_req_buffer <= capture_phase[0];
      cap_req_beat <= capture_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rx_reset_seen) begin
      cancel_pending <= 1'b0;
    end else if (cancel) begin
      cancel_pending <= 1'b1;
    end else if (capture_done) begin
      cancel_pending <= 1'b0;
    end
  end

  // correlations, in phase order as captures complete
  assign corr_start = busy && !stop && !corr_running && correlated < captured;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      corr_running <= 1'b0;
    end else if (corr_start) begin
      corr_running <= 1'b1;
    end else if (corr_done) begin
      corr_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_ok) begin
      correlated <= '0;
    end else if (corr_running && corr_done) begin
      correlated <= correlated + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_phase <= '0;
    end else if (corr_start) begin
      corr_phase <= correlated[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_ok) begin
      corr_lag_base <= lag_base;
    end
  end

  // alignment and pattern
  assign pattern_start = state == IDLE && cmd_align;
  assign pattern_stop = state == IDLE && cmd_stop;

  // Only an acknowledge that answers an ALIGN counts. The transmit side
  // clears its align toggle a few edges after a core reset ends, and the
  // acknowledge of that change must not set ALIGNED.
  logic align_wait;

  always_ff @(posedge clk) begin
    if (rst || rx_reset_seen || pattern_stop) begin
      align_wait <= 1'b0;
    end else if (pattern_start) begin
      align_wait <= 1'b1;
    end else if (align_done) begin
      align_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rx_reset_seen || pattern_start || pattern_stop) begin
      aligned <= 1'b0;
    end else if (align_done && align_wait) begin
      aligned <= 1'b1;
    end
  end

endmodule
