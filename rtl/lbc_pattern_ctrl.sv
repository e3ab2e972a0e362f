module lbc_pattern_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       tx_clk,
  input  logic       tx_rst,
  input  logic [2:0] frame,
  input  logic       pattern_start,
  input  logic       pattern_stop,
  output logic       pattern_run,
  output logic       read_ce,
  output logic [6:0] read_addr,
  output logic       word_load,
  output logic       beat_load,
  output logic       beat_high,
  output logic       beat_keep,
  output logic       send_valid,
  output logic       align_toggle
);

  logic       run;
  logic       fresh;
  logic [6:0] word;
  logic       read_first;
  logic [2:0] read_valid_delay;
  logic [2:0] read_first_delay;
  logic       word_valid;
  logic       word_first;
  logic       send_first;
  logic       slot0_next;
  logic       slot4_next;

  // reads are requested in slots 0 and 4. A start always begins in slot 0,
  // so beat 0 leaves on the tx_clk edge at the end of frame 5.
  assign slot0_next = frame == 3'd7;
  assign slot4_next = frame == 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      fresh <= 1'b0;
      word <= 7'd0;
      read_ce <= 1'b0;
      read_first <= 1'b0;
    end else if (pattern_stop) begin
      run <= 1'b0;
      fresh <= 1'b0;
      read_ce <= 1'b0;
      read_first <= 1'b0;
    end else if (pattern_start) begin
      run <= 1'b1;
      fresh <= 1'b1;
      read_ce <= 1'b0;
      read_first <= 1'b0;
    end else if (run && fresh && slot0_next) begin
      fresh <= 1'b0;
      word <= 7'd1;
      read_ce <= 1'b1;
      read_first <= 1'b1;
      read_addr <= 7'd0;
    end else if (run && !fresh && (slot0_next || slot4_next)) begin
      word <= word + 7'd1;
      read_ce <= 1'b1;
      read_first <= 1'b0;
      read_addr <= word;
    end else begin
      read_ce <= 1'b0;
      read_first <= 1'b0;
    end
  end

  // a start or stop drops every word in flight.
  always_ff @(posedge clk) begin
    if (rst || pattern_start || pattern_stop) begin
      read_valid_delay <= 3'd0;
      read_first_delay <= 3'd0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      read_valid_delay <= {read_valid_delay[1:0], read_ce};
      read_first_delay <= {read_first_delay[1:0], read_first};
      if (frame == 3'd3 || frame == 3'd7) begin
        word_valid <= read_valid_delay[2];
        word_first <= read_first_delay[2];
      end
    end
  end

  // word and beat strobes. Beats change only on the core edges between
  // tx_clk rising edges, which gives the core-to-tx path a full cycle each way.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_load <= 1'b0;
      beat_load <= 1'b0;
      beat_high <= 1'b0;
    end else begin
      word_load <= frame == 3'd2 || frame == 3'd6;
      beat_load <= frame[0];
      beat_high <= frame == 3'd1 || frame == 3'd5;
    end
  end

  assign beat_keep = word_valid && !(pattern_start || pattern_stop);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
      send_first <= 1'b0;
    end else if (beat_load) begin
      send_valid <= beat_keep;
      send_first <= beat_keep && word_first && !beat_high;
    end
  end

  // tx_clk side
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      align_toggle <= 1'b0;
    end else if (send_first) begin
      align_toggle <= !align_toggle;
    end
  end

  assign pattern_run = run;

endmodule
