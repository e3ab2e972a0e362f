module lbc_capture_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       cap_req_toggle,
  input  logic       cap_req_buffer,
  input  logic [7:0] cap_req_beat,
  input  logic       cap_cancel_toggle,
  input  logic       cap_cancel_tag,
  input  logic       core_in_reset,
  input  logic       align_toggle,
  output logic       cap_done_toggle,
  output logic [1:0] cap_done_status,
  output logic       align_ack_toggle,
  output logic       rx_in_reset,
  input  logic [3:0] lane_valid,
  output logic       write_enable,
  output logic       write_accept,
  output logic       write_buffer,
  output logic [7:0] write_index
);

  localparam logic [1:0] COMPLETE = 2'd0;
  localparam logic [1:0] GAP = 2'd1;
  localparam logic [1:0] CANCELLED = 2'd2;

  logic       req_in;
  logic       cancel_in;
  logic       align_in;
  logic       core_reset_seen;

  logic       req_last;
  logic       cancel_last;
  logic       align_last;
  logic       align_event;
  logic       req_event;
  logic       cancel_event;
  logic       cancel_taken;
  logic       cancel_new;
  logic       cancel_held;

  logic [7:0] count;
  logic [7:0] count_next;
  logic [7:0] start_beat;
  logic       pending;
  logic       window;
  logic       window_next;
  logic       finishing;
  logic [1:0] status;
  logic [7:0] index;

  // crossings from the core and pattern clocks
  lbc_sync #(
    .WIDTH  (3),
    .STAGES (4)
  ) u_toggle_sync (
    .clk (clk),
    .d   ({align_toggle, cap_cancel_toggle, cap_req_toggle}),
    .q   ({align_in, cancel_in, req_in})
  );

  lbc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  assign align_event = align_in != align_last;
  assign req_event = req_in != req_last && !pending && !window && !finishing;
  assign cancel_event = cancel_in != cancel_last;

  // A cancel ends the request whose toggle value it carries, in whichever
  // order the two toggles cross. The tag is held with the cancel toggle and
  // read only on its event.
  assign cancel_taken = cancel_event && cap_cancel_tag == req_last;
  assign cancel_new = req_event && (cancel_held || cancel_event && cap_cancel_tag == req_in);
  assign count_next = align_event ? 8'd0 : count + 8'd1;

  // a window opens on the beat whose count equals the requested beat and
  // closes after 256 beats, on a gap, or on a cancel.
  always_comb begin
    window_next = window;
    if (rst || core_reset_seen) begin
      window_next = 1'b0;
    end else if (pending && !cancel_taken && count_next == start_beat) begin
      window_next = 1'b1;
    end else if (window && (cancel_taken || !(&lane_valid) || index == 8'd255)) begin
      window_next = 1'b0;
    end
  end

  // last-seen copies follow their inputs while either side is in reset
  always_ff @(posedge clk) begin
    if (rst || core_reset_seen) begin
      req_last <= req_in;
      cancel_last <= cancel_in;
      align_last <= align_in;
    end else begin
      align_last <= align_in;
      cancel_last <= cancel_in;
      if (req_event) begin
        req_last <= req_in;
      end
    end
  end

  // beat counter
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
      align_ack_toggle <= 1'b0;
    end else if (core_reset_seen) begin
      count <= count + 8'd1;
    end else begin
      count <= count_next;
      if (align_event) begin
        align_ack_toggle <= !align_ack_toggle;
      end
    end
  end

  // cancel that crossed ahead of its request
  always_ff @(posedge clk) begin
    if (rst || core_reset_seen || req_event) begin
      cancel_held <= 1'b0;
    end else if (cancel_event && cap_cancel_tag != req_last) begin
      cancel_held <= 1'b1;
    end
  end

  // capture state
  always_ff @(posedge clk) begin
    if (rst || core_reset_seen) begin
      pending <= 1'b0;
      window <= 1'b0;
      finishing <= 1'b0;
      status <= COMPLETE;
      index <= 8'd0;
    end else begin
      window <= window_next;
      finishing <= 1'b0;
      if (cancel_new) begin
        finishing <= 1'b1;
        status <= CANCELLED;
      end else if (req_event) begin
        pending <= 1'b1;
      end else if (pending && cancel_taken) begin
        pending <= 1'b0;
        finishing <= 1'b1;
        status <= CANCELLED;
      end else if (window_next && !window) begin
        pending <= 1'b0;
        index <= 8'd0;
      end else if (window && cancel_taken) begin
        finishing <= 1'b1;
        status <= CANCELLED;
      end else if (window && !(&lane_valid)) begin
        finishing <= 1'b1;
        status <= GAP;
      end else if (window && index == 8'd255) begin
        finishing <= 1'b1;
        status <= COMPLETE;
      end else if (window) begin
        index <= index + 8'd1;
      end
    end
  end

  // request data is held by the core until the done toggle
  always_ff @(posedge clk) begin
    if (req_event) begin
      write_buffer <= cap_req_buffer;
      start_beat <= cap_req_beat;
    end
  end

  // the done toggle changes with the last write, one edge after the window
  // closes, so the core never reads a word before it is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_done_toggle <= 1'b0;
      cap_done_status <= COMPLETE;
    end else if (finishing && !core_reset_seen) begin
      cap_done_toggle <= !cap_done_toggle;
      cap_done_status <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= window_next || window;
    end
  end

  always_ff @(posedge clk) begin
    rx_in_reset <= rst;
  end

  assign write_accept = window && &lane_valid;
  assign write_index = index;

endmodule
