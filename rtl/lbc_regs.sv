module lbc_regs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  h_rst,
  input  logic                  req_toggle,
  input  logic [15:0]           req_addr,
  input  logic                  req_write,
  input  logic [31:0]           req_wdata,
  output logic                  ack_toggle,
  output logic [31:0]           ack_rdata,
  output logic                  ack_error,
  output logic                  irq,
  input  logic                  busy,
  input  logic                  pattern_run,
  input  logic                  aligned,
  input  logic                  phase_req,
  input  logic [1:0]            req_phase,
  input  logic                  cancel_pending,
  input  logic [3:0]            outcome,
  input  logic [1:0]            coef_stall,
  input  logic                  set_done,
  input  logic                  set_error,
  input  logic                  set_phase,
  input  logic                  engine_idle,
  output logic                  cmd_abort,
  output logic                  cmd_stop,
  output logic                  cmd_align,
  output logic                  cmd_start,
  output logic                  cmd_phase_ack,
  output logic [7:0]            capture_beat,
  output logic [9:0]            lag_base,
  output logic [15:0]           settle,
  output logic [19:0]           capture_timeout,
  output logic [15:0]           coef_timeout,
  output logic [3:0]            corr_shift,
  output logic [4:0]            vec_shift,
  output logic [4:0]            out_shift,
  output logic [3:0]            main_tap,
  output logic [31:0][17:0]     weight,
  output logic [3:0]            win_pattern_ce,
  output logic                  win_gram_ce,
  output logic [3:0]            win_result_ce,
  output logic [1:0]            win_tap_ce,
  output logic [3:0][1:0]       win_capture_ce,
  output logic                  win_we,
  output logic [7:0]            win_addr,
  output logic [31:0]           win_wdata,
  output logic [31:0]           win_staging,
  input  logic [3:0][63:0]      pattern_rdata,
  input  logic [31:0]           gram_rdata,
  input  logic [3:0][31:0]      result_rdata,
  input  logic [1:0][27:0]      tap_rdata,
  input  logic [3:0][1:0][63:0] capture_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    COMMAND,
    WINDOW,
    READ
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_seen;
  logic        host_reset_seen;
  logic        request;
  logic [4:0]  command_pending;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [1:0]  read_wait;

  lbc_sync #(.STAGES(4)) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  lbc_sync #(.STAGES(2)) u_host_reset_sync (
    .clk (clk),
    .d   (h_rst),
    .q   (host_reset_seen)
  );

  // decode of the held request
  logic        space_regs;
  logic        space_weight;
  logic        space_pattern;
  logic        space_gram;
  logic        space_result;
  logic        space_tap;
  logic        space_capture;
  logic        space_window;
  logic [3:0]  reg_index;
  logic        high_half;
  logic        read_only;
  logic        refused;
  logic        staged;
  logic        is_command;
  logic        is_memory;
  logic [4:0]  command_issue;
  logic        command_last;

  assign space_regs = req_addr[15:12] == 4'h0 && !req_addr[8];
  assign space_weight = req_addr[15:12] == 4'h0 && req_addr[8];

  logic [17:0] weight_word;

  assign weight_word = weight[req_addr[6:2]];
  assign space_pattern = req_addr[15:12] == 4'h1;
  assign space_gram = req_addr[15:12] == 4'h2;
  assign space_result = req_addr[15:12] == 4'h3;
  assign space_tap = req_addr[15:12] == 4'h4;
  assign space_capture = req_addr[15];
  assign space_window = req_addr[15:12] != 4'h0;
  assign reg_index = req_addr[5:2];
  assign high_half = req_addr[2];

  assign read_only = (space_regs && (reg_index == 4'd0 || reg_index == 4'd2)) || space_result || space_tap || space_capture;

  assign is_command = space_regs && req_write && reg_index == 4'd1 && req_wdata[4:0] != 5'd0;
  assign is_memory = space_window && !staged;
  assign refused = (req_write && read_only) || (space_window && busy) || (space_pattern && pattern_run);
  assign staged = space_pattern && req_write && !high_half;

  // handshake with the AHB slave
  assign request = state == IDLE && !host_reset_seen && req_sync != req_seen;

  always_ff @(posedge clk) begin
    if (rst || host_reset_seen || request) begin
      req_seen <= req_sync;
    end
  end

  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] reg_data;
  logic [31:0] window_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle <= 1'b0;
    end else if (answer) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ack_error <= answer_error;
      ack_rdata <= answer_data;
    end
  end

  // access sequence
  logic window_go;

  assign window_go = state == WINDOW && engine_idle;

  always_ff @(posedge clk) begin
    if (rst || host_reset_seen) begin
      state <= IDLE;
      command_pending <= '0;
      read_wait <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request && !refused && is_command) begin
            state <= COMMAND;
            command_pending <= req_wdata[4:0];
          end
          if (request && !refused && is_memory) begin
            state <= WINDOW;
          end
        end
        COMMAND: begin
          command_pending <= command_pending & ~command_issue;
          if (command_last) begin
            state <= IDLE;
          end
        end
        WINDOW: begin
          read_wait <= '0;
          if (engine_idle) begin
            state <= READ;
          end
        end
        READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // commands, one per cycle in the order abort, stop, align, start, phase acknowledge
  always_comb begin
    command_issue = '0;
    if (command_pending[1]) begin
      command_issue[1] = 1'b1;
    end else if (command_pending[4]) begin
      command_issue[4] = 1'b1;
    end else if (command_pending[3]) begin
      command_issue[3] = 1'b1;
    end else if (command_pending[0]) begin
      command_issue[0] = 1'b1;
    end else begin
      command_issue[2] = command_pending[2];
    end
  end

  assign command_last = state == COMMAND && command_pending == command_issue;
  assign cmd_start = state == COMMAND && command_issue[0];
  assign cmd_abort = state == COMMAND && command_issue[1];
  assign cmd_phase_ack = state == COMMAND && command_issue[2];
  assign cmd_align = state == COMMAND && command_issue[3];
  assign cmd_stop = state == COMMAND && command_issue[4];

  // answer
  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    if (request && (refused || !(is_command || is_memory))) begin
      answer = 1'b1;
      answer_error = refused;
      answer_data = req_write ? 32'd0 : reg_data;
    end
    if (command_last) begin
      answer = 1'b1;
    end
    if (state == READ && read_wait == 2'd2) begin
      answer = 1'b1;
      answer_data = req_write ? 32'd0 : window_data;
    end
  end

  // register file
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
      capture_beat <= '0;
      lag_base <= '0;
      settle <= '0;
      capture_timeout <= 20'hFFFFF;
      coef_timeout <= 16'hFFFF;
      corr_shift <= '0;
      vec_shift <= '0;
      out_shift <= '0;
      main_tap <= '0;
    end else if (request && !refused && req_write && space_regs) begin
      case (reg_index)
        4'd4: irq_enable <= req_wdata[2:0];
        4'd5: capture_beat <= req_wdata[7:0];
        4'd6: lag_base <= req_wdata[9:0];
        4'd7: settle <= req_wdata[15:0];
        4'd8: capture_timeout <= req_wdata[19:0];
        4'd9: coef_timeout <= req_wdata[15:0];
        4'd10: begin
          corr_shift <= req_wdata[3:0];
          vec_shift <= req_wdata[12:8];
          out_shift <= req_wdata[20:16];
          main_tap <= req_wdata[27:24];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight <= '0;
    end else if (request && req_write && space_weight) begin
      weight[req_addr[6:2]] <= req_wdata[17:0];
    end
  end

  // Write-one-to-clear and a set in the same cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else begin
      if (request && !refused && req_write && space_regs && reg_index == 4'd3) begin
        irq_status <= (irq_status & ~req_wdata[2:0]) | {set_phase, set_error, set_done};
      end else begin
        irq_status <= irq_status | {set_phase, set_error, set_done};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // The pattern RAM writes whole words, so a low half waits here for its high half.
  always_ff @(posedge clk) begin
    if (rst) begin
      win_staging <= '0;
    end else if (request && !refused && staged) begin
      win_staging <= req_wdata;
    end
  end

  always_comb begin
    case (reg_index)
      4'd0: reg_data = 32'h4C424301;
      4'd2: reg_data = {18'd0, coef_stall, outcome, 1'b0, cancel_pending, req_phase, phase_req, aligned, pattern_run, busy};
      4'd3: reg_data = {29'd0, irq_status};
      4'd4: reg_data = {29'd0, irq_enable};
      4'd5: reg_data = {24'd0, capture_beat};
      4'd6: reg_data = {22'd0, lag_base};
      4'd7: reg_data = {16'd0, settle};
      4'd8: reg_data = {12'd0, capture_timeout};
      4'd9: reg_data = {16'd0, coef_timeout};
      4'd10: reg_data = {4'd0, main_tap, 3'd0, out_shift, 3'd0, vec_shift, 4'd0, corr_shift};
      default: reg_data = 32'd0;
    endcase
    if (space_weight) begin
      reg_data = {{14{weight_word[17]}}, weight_word};
    end
  end

  // memory windows
  logic [63:0]      wide_data;
  logic [1:0]       capture_lane;
  logic [1:0][63:0] capture_pair;
  logic [27:0]      tap_word;
  logic [1:0]       capture_select;

  assign capture_lane = req_addr[12:11];
  assign capture_pair = capture_rdata[capture_lane];
  assign wide_data = space_pattern ? pattern_rdata[req_addr[11:10]] : capture_pair[req_addr[10]];
  assign tap_word = tap_rdata[req_addr[8]];

  always_comb begin
    if (space_gram) begin
      window_data = gram_rdata;
    end else if (space_result) begin
      window_data = result_rdata[req_addr[11:10]];
    end else if (space_tap) begin
      window_data = {{4{tap_word[27]}}, tap_word};
    end else if (high_half) begin
      window_data = wide_data[63:32];
    end else begin
      window_data = wide_data[31:0];
    end
  end

  always_comb begin
    win_pattern_ce = '0;
    win_result_ce = '0;
    win_tap_ce = '0;
    win_capture_ce = '0;
    win_pattern_ce[req_addr[11:10]] = window_go && space_pattern;
    win_gram_ce = window_go && space_gram;
    win_result_ce[req_addr[11:10]] = window_go && space_result;
    win_tap_ce[req_addr[8]] = window_go && space_tap;
    win_capture_ce[capture_lane] = capture_select;
  end

  always_comb begin
    capture_select = '0;
    capture_select[req_addr[10]] = window_go && space_capture;
  end

  assign win_we = req_write;
  assign win_addr = (space_pattern || space_capture) ? {1'b0, req_addr[9:3]} : req_addr[9:2];
  assign win_wdata = req_wdata;

endmodule
