// Scan shift through all sixteen chains of a netlist, checked at every scan_out.
`timescale 1ns/1ps
module teq_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;       // shift clock, on clk and axi_clk alike
  localparam int EXTRA = 128;             // pattern bits checked past the longest chain

  // CHAIN LIST
  // Length and output inversion of each chain come from the flow's listing.
  int length [CHAINS];
  logic inverted [CHAINS];

  // CLOCKS
  logic clk = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  teq dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
    .smp_data      (24'h0),
    .smp_valid     (1'b0),
    .eq_data       (),
    .eq_sector     (),
    .eq_pass       (),
    .eq_final      (),
    .eq_last       (),
    .eq_valid      (),
    .eq_ready      (1'b1),
    .llr_data      (16'h0),
    .llr_valid     (1'b0),
    .llr_ready     (),
    .s_axi_awaddr  (12'h0),
    .s_axi_awprot  (3'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h0),
    .s_axi_arprot  (3'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, so a chain that is one flop
  // short or long, or that takes another chain's data, mismatches.
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + EXTRA];

  function automatic logic [15:0] step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge. After t rising
  // edges, scan_out shows the bit sent length edges earlier.
  int longest = 0;
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int value;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN_SHIFT no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      key = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN_SHIFT no inversion for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN_SHIFT chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    for (int edges = 0; edges < longest + EXTRA; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][edges - length[chain]] ^ inverted[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("MISMATCH chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                       scan_out[chain], sent[chain][edges - length[chain]] ^ inverted[chain]);
          end
        end
        sent[chain][edges] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN_SHIFT chain %0d length %0d inverted %0d checked %0d errors %0d", chain, length[chain],
               inverted[chain], checked[chain], errors[chain]);
    $display("SCAN_SHIFT done");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (MAX_LENGTH + EXTRA + 10));
    $display("SCAN_SHIFT time-out");
    $finish;
  end

endmodule
