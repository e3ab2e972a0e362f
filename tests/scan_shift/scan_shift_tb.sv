`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10.0;
  localparam int CHECKED_CYCLES = 512;
  localparam int ORDER_CYCLES = 64;

  // shift mode
  logic       core_clk = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Resets stay deasserted and rx_fclk and hclk stay low, so a flop that
  // shifts at all takes core_clk through a test clock mux.
  wire        tx_fclk;
  wire [31:0] pat_xi_data;
  wire [31:0] pat_xq_data;
  wire [31:0] pat_yi_data;
  wire [31:0] pat_yq_data;
  wire        pat_xi_valid;
  wire        pat_xq_valid;
  wire        pat_yi_valid;
  wire        pat_yq_valid;
  wire        coef_tx_valid;
  wire [5:0]  coef_tx_addr;
  wire [27:0] coef_tx_data;
  wire        coef_rx_valid;
  wire [5:0]  coef_rx_addr;
  wire [27:0] coef_rx_data;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;

  monsoon_lbc dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .rx_fclk       (1'b0),
    .rx_rst_n      (1'b1),
    .cap_xi_data   (32'd0),
    .cap_xq_data   (32'd0),
    .cap_yi_data   (32'd0),
    .cap_yq_data   (32'd0),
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
    .coef_tx_ready (1'b0),
    .coef_rx_valid (coef_rx_valid),
    .coef_rx_addr  (coef_rx_addr),
    .coef_rx_data  (coef_rx_data),
    .coef_rx_ready (1'b0),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain list
  int length [CHAINS];
  int latches [CHAINS];
  int parity [CHAINS];

  task automatic stop(input string reason);
    $display("scan shift: FAIL, %s", reason);
    $fatal(1);
  endtask

  task automatic check_members(input string path, input int chain, input int flops, input int latch_count);
    if (flops != length[chain] || latch_count != latches[chain]) begin
      stop($sformatf("%s: chain %0d lists %0d flops and %0d latches but its header gives %0d and %0d",
                     path, chain, flops, latch_count, length[chain], latches[chain]));
    end
  endtask

  task automatic read_chains(input string path);
    int handle;
    int line_number;
    int chain;
    int fields;
    int number;
    int flops;
    int latch_count;
    int inversions;
    int flops_seen;
    int latches_seen;
    string line;
    string kind;
    string name;
    string root;
    string extra;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop($sformatf("cannot open the chain list %s", path));
    end
    chain = -1;
    line_number = 0;
    while ($fgets(line, handle)) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      fields = $sscanf(line, "chain %d flops %d latches %d inversions %d %s",
                       number, flops, latch_count, inversions, extra);
      if (fields == 4) begin
        if (chain >= 0) begin
          check_members(path, chain, flops_seen, latches_seen);
        end
        chain++;
        if (chain >= CHAINS) begin
          stop($sformatf("%s line %0d: more than %0d chains", path, line_number, CHAINS));
        end
        if (number != chain) begin
          stop($sformatf("%s line %0d: chain %0d where chain %0d was due", path, line_number, number, chain));
        end
        if (flops < 1 || latch_count < 0 || inversions < 0 || inversions > 1) begin
          stop($sformatf("%s line %0d: bad header: %s", path, line_number, line));
        end
        length[chain] = flops;
        latches[chain] = latch_count;
        parity[chain] = inversions;
        flops_seen = 0;
        latches_seen = 0;
        continue;
      end

      fields = $sscanf(line, "%s %s %s %s", kind, name, root, extra);
      if (chain < 0 || fields != 3 || (kind != "flop" && kind != "latch")) begin
        stop($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      end
      if (kind == "flop") begin
        flops_seen++;
      end else begin
        latches_seen++;
      end
    end
    $fclose(handle);

    if (chain != CHAINS - 1) begin
      stop($sformatf("%s has %0d chains, %0d expected", path, chain + 1, CHAINS));
    end
    check_members(path, chain, flops_seen, latches_seen);
  endtask

  // stimulus
  // Every chain sees the same flush patterns, then a random sequence of its
  // own.
  localparam int FLUSH_CYCLES = 192;

  logic [CHAINS-1:0] stimulus [$];

  function automatic logic [CHAINS-1:0] flush(input int cycle);
    if (cycle < 64) begin
      return {CHAINS{cycle[1]}};
    end else if (cycle < 128) begin
      return '1;
    end else begin
      return '0;
    end
  endfunction

  logic [31:0] random [CHAINS];

  function automatic logic [31:0] advance(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // chain order
  // Flop k of a chain, counted from scan_in, holds the bit sent k + 1 edges
  // earlier, inverted once for every flop ahead of it, and drives QN. Over
  // ORDER_CYCLES random cycles two swapped flops cannot agree throughout.
  int order_cycle;
  int order_checked [CHAINS];
  int order_wrong [CHAINS];
  string order_first [CHAINS];

  task automatic check_flop(input int chain, input int position, input logic value, input string name);
    logic [CHAINS-1:0] sent;
    logic expected;
    sent = stimulus[order_cycle - 1 - position];
    expected = !(sent[chain] ^ position[0]);
    order_checked[chain]++;
    if (value !== expected) begin
      if (order_wrong[chain] == 0) begin
        order_first[chain] = $sformatf("first at flop %0d (%s) in cycle %0d, expected QN %b, read %b",
                                       position, name, order_cycle, expected, value);
      end
      order_wrong[chain]++;
    end
  endtask

  `include "chain_order.svh"

  // shift and compare
  string chain_path;
  int cycles;
  int longest;
  int checked [CHAINS];
  int wrong [CHAINS];
  int inverted [CHAINS];
  int first_cycle [CHAINS];
  logic first_expected [CHAINS];
  logic first_read [CHAINS];
  int failed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      stop("no chain list given (+chains=PATH)");
    end
    read_chains(chain_path);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      random[k] = 32'h1234_5678 + 32'h0101_0101 * (k + 1);
      checked[k] = 0;
      wrong[k] = 0;
      inverted[k] = 0;
      order_checked[k] = 0;
      order_wrong[k] = 0;
      if (listed_flops(k) != length[k]) begin
        stop($sformatf("the order list has %0d flops in chain %0d, the chain list %0d", listed_flops(k), k, length[k]));
      end
    end
    cycles = longest + CHECKED_CYCLES;
    $display("scan shift: %0d cycles at %0.1f ns, chain list %s", cycles, PERIOD, chain_path);

    // The clock stays low for one period before the first edge, so that the
    // clock gate latches open.
    #(PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle >= cycles - ORDER_CYCLES) begin
        order_cycle = cycle;
        check_order();
      end
      for (int k = 0; k < CHAINS; k++) begin
        logic [CHAINS-1:0] sent;
        logic expected;
        if (cycle < length[k]) continue;
        sent = stimulus[cycle - length[k]];
        expected = sent[k] ^ parity[k][0];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (wrong[k] == 0) begin
            first_cycle[k] = cycle;
            first_expected[k] = expected;
            first_read[k] = scan_out[k];
          end
          wrong[k]++;
        end
        if (scan_out[k] === !expected) begin
          inverted[k]++;
        end
      end

      if (cycle < FLUSH_CYCLES) begin
        scan_in = flush(cycle);
      end else begin
        for (int k = 0; k < CHAINS; k++) begin
          random[k] = advance(random[k]);
          scan_in[k] = random[k][0];
        end
      end
      stimulus.push_back(scan_in);

      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
    end

    // results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string verdict;
      if (checked[k] == 0) begin
        verdict = "FAIL  nothing checked";
      end else if (wrong[k] == 0) begin
        verdict = $sformatf("PASS  %0d bits", checked[k]);
      end else begin
        verdict = $sformatf("FAIL  %0d of %0d bits wrong, first at cycle %0d (expected %b, read %b)",
                            wrong[k], checked[k], first_cycle[k], first_expected[k], first_read[k]);
        if (inverted[k] == checked[k]) begin
          verdict = {verdict, ", every bit inverted"};
        end
      end
      if (verdict.substr(0, 3) == "FAIL") begin
        failed++;
      end
      $display("chain %0d  flops %0d  latches %0d  inversions %0d  %s",
               k, length[k], latches[k], parity[k], verdict);
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (order_checked[k] != ORDER_CYCLES * length[k]) begin
        failed++;
        $display("chain %0d  order  FAIL  %0d of %0d flop states checked", k, order_checked[k], ORDER_CYCLES * length[k]);
      end else if (order_wrong[k] != 0) begin
        failed++;
        $display("chain %0d  order  FAIL  %0d of %0d flop states wrong, %s", k, order_wrong[k], order_checked[k],
                 order_first[k]);
      end else begin
        $display("chain %0d  order  PASS  %0d flops in list order over %0d cycles", k, length[k], ORDER_CYCLES);
      end
    end

    if (failed) begin
      stop($sformatf("%0d failed results over %0d chains", failed, CHAINS));
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
