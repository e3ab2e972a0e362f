`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime RESET_LENGTH = 64.0;
  localparam realtime RELEASE_TIMEOUT = 500.0;
  localparam int IDLE_CYCLES = 1000;
  localparam realtime TIMEOUT = 50000.0;

  // clocks, with unrelated phases
  logic core_clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #1.0 rx_fclk = !rx_fclk;
  end

  initial begin
    #1.13;
    forever #2.0 hclk = !hclk;
  end

  // inputs held idle
  // Data and address inputs are unknown whenever the protocol leaves them
  // free, so that no control output can settle only because they are 0.
  logic        core_rst_n = 1'b1;
  logic        rx_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 'x;
  logic [1:0]  htrans = 'x;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready;

  wire         tx_fclk;
  wire  [31:0] pat_xi_data;
  wire  [31:0] pat_xq_data;
  wire  [31:0] pat_yi_data;
  wire  [31:0] pat_yq_data;
  wire         pat_xi_valid;
  wire         pat_xq_valid;
  wire         pat_yi_valid;
  wire         pat_yq_valid;
  wire         coef_tx_valid;
  wire  [5:0]  coef_tx_addr;
  wire  [27:0] coef_tx_data;
  wire         coef_rx_valid;
  wire  [5:0]  coef_rx_addr;
  wire  [27:0] coef_rx_data;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  assign hready = hreadyout;

  monsoon_lbc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_fclk       (rx_fclk),
    .rx_rst_n      (rx_rst_n),
    .cap_xi_data   (32'bx),
    .cap_xq_data   (32'bx),
    .cap_yi_data   (32'bx),
    .cap_yq_data   (32'bx),
    .cap_xi_valid  (1'b0),
    .cap_xq_valid  (1'b0),
    .cap_yi_valid  (1'b0),
    .cap_yq_valid  (1'b0),
    .tx_fclk       (tx_fclk),
    .pat_xi_data   (pat_xi_data),
    .pat_xq_data   (pat_xq_data),
    .pat_yi_data   (pat_yi_data),
    .pat_yq_data   (pat_yq_data),
    .pat_xi_valid  (pat_xi_valid),
    .pat_xq_valid  (pat_xq_valid),
    .pat_yi_valid  (pat_yi_valid),
    .pat_yq_valid  (pat_yq_valid),
    .coef_tx_valid (coef_tx_valid),
    .coef_tx_addr  (coef_tx_addr),
    .coef_tx_data  (coef_tx_data),
    .coef_tx_ready (1'b1),
    .coef_rx_valid (coef_rx_valid),
    .coef_rx_addr  (coef_rx_addr),
    .coef_rx_data  (coef_rx_data),
    .coef_rx_ready (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'bx),
    .scan_out      (scan_out)
  );

  // internal resets, from the last stage of each synchronizer
  wire core_rst;
  wire tx_rst;
  wire rx_rst;

`ifdef NETLIST
  assign core_rst = !dut.\u_core_reset.stage[1]$_DFF_P_ .QN;
  assign tx_rst = !dut.\u_tx_reset.stage[1]$_DFF_P_ .QN;
  assign rx_rst = !dut.\u_rx_reset.stage[1]$_DFF_P_ .QN;
`else
  assign core_rst = dut.core_rst;
  assign tx_rst = dut.tx_rst;
  assign rx_rst = dut.rx_rst;
`endif

  // registers that drive control points, written from the netlist
  `include "registers.svh"

  // results
  int    faults = 0;
  int    samples = 0;
  int    reads = 0;
  bit    checking = 1'b0;
  bit    coef_seen = 1'b0;
  string step = "power-up";

  // An unknown that is found once is found on every sample after it, so the
  // run ends at 10 faults rather than waiting out the AHB time-outs.
  task automatic fault(string message);
    faults++;
    $display("%t  FAIL %s: %s", $realtime, step, message);
    if (faults >= 10) begin
      $display("reset_xcheck: FAIL, stopped after %0d faults in %0d samples and %0d reads", faults, samples, reads);
      $stop(0);
    end
  endtask

  // In the netlist scan_out carries the last flop of each chain, which may be
  // a data flop without a reset, so it is no control output in func mode.
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(hreadyout)) names = {names, " hreadyout"};
    if ($isunknown(hresp)) names = {names, " hresp"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(coef_tx_valid)) names = {names, " coef_tx_valid"};
    if ($isunknown(coef_rx_valid)) names = {names, " coef_rx_valid"};
    if ($isunknown(pat_xi_valid)) names = {names, " pat_xi_valid"};
    if ($isunknown(pat_xq_valid)) names = {names, " pat_xq_valid"};
    if ($isunknown(pat_yi_valid)) names = {names, " pat_yi_valid"};
    if ($isunknown(pat_yq_valid)) names = {names, " pat_yq_valid"};
    if ($isunknown(tx_fclk)) names = {names, " tx_fclk"};
    // pattern data is 0 while the pattern is stopped
    if ($isunknown(pat_xi_data)) names = {names, " pat_xi_data"};
    if ($isunknown(pat_xq_data)) names = {names, " pat_xq_data"};
    if ($isunknown(pat_yi_data)) names = {names, " pat_yi_data"};
    if ($isunknown(pat_yq_data)) names = {names, " pat_yq_data"};
    // address and data of a coefficient channel are defined only with valid
    if (coef_tx_valid === 1'b1 && $isunknown({coef_tx_addr, coef_tx_data})) names = {names, " coef_tx_addr/data"};
    if (coef_rx_valid === 1'b1 && $isunknown({coef_rx_addr, coef_rx_data})) names = {names, " coef_rx_addr/data"};
    return names;
  endfunction

  function automatic int count_names(string names);
    int count = 0;
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] == " ") count++;
    end
    return count;
  endfunction

  function automatic string unknown_controls();
    return {unknown_feeders(), unknown_enable()};
  endfunction

  task automatic check_outputs();
    string names;
    samples++;
    names = unknown_outputs();
    if (names != "") begin
      fault({"unknown:", names});
    end
    names = unknown_controls();
    if (names != "") begin
      fault({"unknown control:", names});
    end
  endtask

  task automatic check_state();
    string names;
    samples++;
    names = unknown_state();
    if (names != "") begin
      fault({"unknown state:", names});
    end
  endtask

  // every change of an output and every core_clk edge while checking
  always @(hreadyout or hresp or irq or coef_tx_valid or coef_rx_valid or pat_xi_valid or pat_xq_valid
           or pat_yi_valid or pat_yq_valid or tx_fclk or pat_xi_data or pat_xq_data
           or pat_yi_data or pat_yq_data or coef_tx_addr or coef_tx_data or coef_rx_addr or coef_rx_data) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(core_clk) begin
    #0.05;
    if (checking) begin
      check_outputs();
    end
  end

  always @(posedge core_clk) begin
    if (coef_tx_valid === 1'b1 || coef_rx_valid === 1'b1) begin
      coef_seen = 1'b1;
    end
  end

  initial begin
    #(TIMEOUT);
    $display("reset_xcheck: FAIL, time-out at %t", $realtime);
    $stop(0);
  end

  // resets
  task automatic wait_for_release();
    realtime start;
    start = $realtime;
    while (!(core_rst === 1'b0 && tx_rst === 1'b0 && rx_rst === 1'b0 && hresetn === 1'b1)) begin
      @(posedge core_clk);
      if ($realtime - start > RELEASE_TIMEOUT) begin
        fault($sformatf("internal resets not released after %0.0f ns (core %b, tx %b, rx %b)",
          RELEASE_TIMEOUT, core_rst, tx_rst, rx_rst));
        return;
      end
    end
  endtask

  // All three assert and release just after an hclk edge, which hresetn
  // needs and which lies between the edges of the other two clocks.
  task automatic pulse_resets(bit core, bit rx, bit host, bit judge);
    string names;
    @(posedge hclk);
    #0.2;
    if (core) core_rst_n = 1'b0;
    if (rx) rx_rst_n = 1'b0;
    if (host) hresetn = 1'b0;
    #(RESET_LENGTH - 0.5);
    names = unknown_outputs();
    if (!judge) begin
      if (names != "") begin
        $display("%t  note: unknown at the end of the reset:%s", $realtime, names);
      end
      $display("%t  note: %0d of %0d controls and %0d of %0d state registers unknown at the end of the reset",
               $realtime, count_names(unknown_controls()), FEEDERS_CHECKS + ENABLE_CHECKS,
               count_names(unknown_state()), STATE_CHECKS);
    end else begin
      samples++;
      if (names != "") begin
        fault({"unknown at the end of the reset:", names});
      end
      names = unknown_controls();
      if (names != "") begin
        fault({"unknown control at the end of the reset:", names});
      end
      if (core && {coef_tx_valid, coef_rx_valid, pat_xi_valid, pat_xq_valid, pat_yi_valid, pat_yq_valid} !== 6'b0) begin
        fault("a coefficient or pattern valid is not 0 in the core reset");
      end
    end
    #0.5;
    if (core) core_rst_n = 1'b1;
    if (rx) rx_rst_n = 1'b1;
    if (host) hresetn = 1'b1;
  endtask

  // AHB reads
  task automatic ahb_read(input logic [15:0] address, input bit expect_error, input logic [31:0] expected,
                          input bit compare);
    int cycles;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout !== 1'b1 && cycles < 100);
    #0.2;
    hsel = 1'b0;
    haddr = 'x;
    htrans = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout !== 1'b1 && cycles < 100);
    reads++;
    if (cycles >= 100) begin
      fault($sformatf("read of 0x%04h got no response", address));
    end else if ($isunknown(hresp) || $isunknown(hrdata)) begin
      fault($sformatf("read of 0x%04h returned hresp %b, hrdata %h", address, hresp, hrdata));
    end else if (hresp !== expect_error) begin
      fault($sformatf("read of 0x%04h answered %s", address, hresp ? "ERROR" : "OKAY"));
    end else if (compare && hrdata !== expected) begin
      fault($sformatf("read of 0x%04h returned %h, expected %h", address, hrdata, expected));
    end
  endtask

  task automatic read_registers();
    ahb_read(16'h0000, 1'b0, 32'h4C424301, 1'b1);
    ahb_read(16'h0004, 1'b0, 32'h0, 1'b1);
    ahb_read(16'h0008, 1'b0, 32'h0, 1'b0);
    ahb_read(16'h000C, 1'b0, 32'h0, 1'b0);
    ahb_read(16'h002C, 1'b1, 32'h0, 1'b1);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic after_reset(string name, bit judge_state);
    step = name;
    wait_for_release();
    checking = 1'b1;
    check_outputs();
    idle(IDLE_CYCLES);
    if (judge_state) begin
      check_state();
    end
    read_registers();
    idle(100);
  endtask

  // From a known state the outputs are judged during the reset as well.
  task automatic reset_alone(string name, bit core, bit rx, bit host);
    step = {name, " reset"};
    pulse_resets(core, rx, host, 1'b1);
    after_reset({"after the ", name, " reset"}, 1'b1);
  endtask

  // Before the first clock edge every listed flop must be unknown, which
  // shows that nothing was initialised and that each name reaches a live net.
  initial begin
    int unknown;
    #0.1;
    unknown = count_names({unknown_feeders(), unknown_state()});
    $display("%0d of %0d listed flops unknown before the first clock edge", unknown, FEEDERS_CHECKS + STATE_CHECKS);
    if (unknown != FEEDERS_CHECKS + STATE_CHECKS) begin
      fault("a listed flop is known before the first clock edge");
    end
  end

  // At power-up the divider may stop before tx_clk makes an edge, which
  // leaves the tx_clk flops undefined through the reset, so outputs are judged
  // only from the first release on. The capture side leaves that reset while
  // align_toggle is still undefined, and the receive beat counter stays
  // unknown until the next receive reset or ALIGN, so the state behind the
  // control flops is judged only after the later resets. The receive reset
  // comes first for that reason.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    #5.3;
    pulse_resets(1'b1, 1'b1, 1'b1, 1'b0);
    after_reset("after the power-up reset", 1'b0);

    reset_alone("rx", 1'b0, 1'b1, 1'b0);
    reset_alone("core", 1'b1, 1'b0, 1'b0);
    reset_alone("AHB", 1'b0, 1'b0, 1'b1);
    reset_alone("joint", 1'b1, 1'b1, 1'b1);
    checking = 1'b0;

    if (!coef_seen) begin
      $display("note: no coefficient valid was asserted, so coefficient address and data were not judged");
    end
    if (faults == 0 && samples > 0) begin
      $display("reset_xcheck: PASS, %0d samples and %0d reads, no control point or reset state register unknown after reset", samples, reads);
      $finish(0);
    end else begin
      $display("reset_xcheck: FAIL, %0d faults in %0d samples and %0d reads", faults, samples, reads);
      $stop(0);
    end
  end

endmodule
