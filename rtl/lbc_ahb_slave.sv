module lbc_ahb_slave (
  input  logic        clk,
  input  logic        rst,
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
  output logic        req_toggle,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   ack_seen;
  logic   core_reset_seen;
  logic   irq_sync;
  logic   take;
  logic   mapped;
  logic   refuse;
  logic   answered;

  // synchronizers
  lbc_sync #(.STAGES(4)) u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  lbc_sync #(.STAGES(2)) u_core_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  lbc_sync #(.STAGES(2)) u_irq_sync (
    .clk (clk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  // address decode
  assign mapped = (haddr[15:6] == 10'd0 && haddr[5:2] <= 4'd10)
               || haddr[15:7] == 9'h002
               || haddr[15:12] == 4'h1
               || haddr[15:10] == 6'h08
               || haddr[15:12] == 4'h3
               || haddr[15:9] == 7'h20
               || haddr[15:13] == 3'b100;

  assign take = hsel && hready && htrans[1] && (state == IDLE || state == ERROR_LAST);
  assign refuse = hsize != 3'd2 || haddr[1:0] != 2'd0 || !mapped || core_reset_seen;
  assign answered = ack_sync != ack_seen;

  // transfer state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (take && refuse) begin
            state <= ERROR_FIRST;
          end else if (take) begin
            state <= DATA;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          if (core_reset_seen) begin
            state <= ERROR_FIRST;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_seen) begin
            state <= ERROR_FIRST;
          end else if (answered && ack_error) begin
            state <= ERROR_FIRST;
          end else if (answered) begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The last-seen acknowledge follows its synchronizer while this side or
  // the core is in reset, so that neither reset leaves a stale difference.
  always_ff @(posedge clk) begin
    if (rst || core_reset_seen || state == WAIT) begin
      ack_seen <= ack_sync;
    end
  end

  // request to the core
  always_ff @(posedge clk) begin
    if (rst) begin
      req_toggle <= 1'b0;
    end else if (state == DATA && !core_reset_seen) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      req_addr <= haddr;
      req_write <= hwrite;
    end
    if (state == DATA) begin
      req_wdata <= hwdata;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          hreadyout <= !(take);
          hresp <= take && refuse;
          hrdata <= '0;
        end
        DATA: begin
          hreadyout <= 1'b0;
          hresp <= core_reset_seen;
        end
        WAIT: begin
          if (core_reset_seen || (answered && ack_error)) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (answered) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= ack_rdata;
          end
        end
        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
