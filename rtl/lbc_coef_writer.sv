module lbc_coef_writer (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                abort,
  input  logic [15:0]         timeout,
  output logic                busy,
  output logic                done,
  output logic                timed_out,
  output logic [1:0]          stalled,
  output logic [1:0]          tap_ce,
  output logic [1:0][5:0]     tap_addr,
  input  logic [1:0][27:0]    tap_rdata,
  output logic [1:0]          coef_valid,
  output logic [1:0][5:0]     coef_addr,
  output logic [1:0][27:0]    coef_data,
  input  logic [1:0]          coef_ready
);

  logic        running;
  logic [1:0]  channel_done;
  logic [1:0]  channel_stalled;
  logic        stall_limit;
  logic [1:0]  stalled_limit;

  assign stall_limit = |channel_stalled;
  assign done = running && (&channel_done);
  assign timed_out = running && stall_limit;
  assign stalled = stalled_limit;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done || stall_limit) begin
      running <= 1'b0;
    end
  end

  logic [1:0] in_flight_any;

  assign busy = running || (|in_flight_any);

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [6:0]  issued;
    logic [6:0]  sent;
    logic [2:0]  credits;
    logic [2:0]  in_flight;
    logic [27:0] queue [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [15:0] stall_count;
    logic        issue;
    logic        issue_taken;
    logic        issue_idle;
    logic        push;
    logic        pop;
    logic        stalled;
    logic        stall_expired;

    // The queue covers the three-cycle read latency plus the output entry,
    // and a credit freed by a transfer is reused in the same cycle, so a
    // ready receiver takes one tap per cycle.
    assign coef_valid[channel] = running && (count != 3'd0);
    assign coef_addr[channel] = sent[5:0];
    assign coef_data[channel] = queue[read_pointer];
    assign pop = coef_valid[channel] && coef_ready[channel];

    // ready arrives late in the cycle, so every next state is formed for
    // both outcomes of the transfer and ready only selects between them
    assign issue_taken = running && !issued[6];
    assign issue_idle = issue_taken && credits != 3'd0;
    assign issue = pop ? issue_taken : issue_idle;
    assign push = in_flight[2];
    assign tap_ce[channel] = issue;
    assign tap_addr[channel] = issued[5:0];
    assign channel_done[channel] = sent[6];
    assign in_flight_any[channel] = |in_flight;

    always_ff @(posedge clk) begin
      if (rst || abort || start) begin
        in_flight <= '0;
      end else begin
        in_flight <= {in_flight[1:0], issue};
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        issued <= '0;
        sent <= '0;
        credits <= 3'd4;
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + {1'b0, push};
        if (pop) begin
          issued <= issued + {6'd0, issue_taken};
          sent <= sent + 7'd1;
          credits <= credits - {2'd0, issue_taken} + 3'd1;
          read_pointer <= read_pointer + 2'd1;
          count <= count + {2'd0, push} - 3'd1;
        end else begin
          issued <= issued + {6'd0, issue_idle};
          credits <= credits - {2'd0, issue_idle};
          count <= count + {2'd0, push};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue[write_pointer] <= tap_rdata[channel];
      end
    end

    // ready timeout
    assign stalled = coef_valid[channel] && !coef_ready[channel];
    assign stall_expired = {1'b0, stall_count} + 17'd1 >= {1'b0, timeout};
    assign channel_stalled[channel] = stalled && stall_expired;

    // A channel's count has moved on by one in the cycle after its expiry,
    // so there it has reached max(timeout, 1) exactly on the channels that
    // timed out.
    assign stalled_limit[channel] = stall_count != 16'd0 && stall_count >= timeout;

    always_ff @(posedge clk) begin
      if (rst || !stalled) begin
        stall_count <= '0;
      end else begin
        stall_count <= stall_count + 16'd1;
      end
    end
  end

endmodule
