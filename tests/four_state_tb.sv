// Four-state check that every control output is known during and after reset.
`timescale 1ns/1ps
module teq_four_state_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_AXI_CYCLES = 8;     // shortest reset of the specification
  localparam int HELD_AXI_CYCLES = 4;      // checked while still in reset
  localparam int AFTER_CYCLES = 256;       // checked after both resets end

  // CLOCKS AND RESETS
  // axi_clk is clk divided by two with rising edges aligned.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  // INPUTS
  // Valid inputs are low and ready inputs high, so no transfer starts.
  logic [31:0] eq_data;
  logic [3:0]  eq_sector;
  logic [1:0]  eq_pass;
  logic        eq_final;
  logic        eq_last;
  logic        eq_valid;
  logic        llr_ready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [15:0] scan_out;

  teq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .smp_data      (24'h0),
    .smp_valid     (1'b0),
    .eq_data       (eq_data),
    .eq_sector     (eq_sector),
    .eq_pass       (eq_pass),
    .eq_final      (eq_final),
    .eq_last       (eq_last),
    .eq_valid      (eq_valid),
    .eq_ready      (1'b1),
    .llr_data      (16'h0),
    .llr_valid     (1'b0),
    .llr_ready     (llr_ready),
    .s_axi_awaddr  (12'h0),
    .s_axi_awprot  (3'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h0),
    .s_axi_arprot  (3'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  int checked = 0;
  int unknown = 0;
  logic [13:0] reported = 14'b0;

  task automatic check(input int index, input string name, input logic [3:0] value, input string phase);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("UNKNOWN %s = %b at %0.3f ns (%s, clk cycle %0d of the check)", name, value, $realtime, phase,
                 checked);
      end
    end
  endtask

  task automatic check_controls(input string phase);
    check(0, "eq_valid", {3'b0, eq_valid}, phase);
    check(1, "eq_last", {3'b0, eq_last}, phase);
    check(2, "eq_final", {3'b0, eq_final}, phase);
    check(3, "llr_ready", {3'b0, llr_ready}, phase);
    check(4, "s_axi_awready", {3'b0, s_axi_awready}, phase);
    check(5, "s_axi_wready", {3'b0, s_axi_wready}, phase);
    check(6, "s_axi_bvalid", {3'b0, s_axi_bvalid}, phase);
    check(7, "s_axi_arready", {3'b0, s_axi_arready}, phase);
    check(8, "s_axi_rvalid", {3'b0, s_axi_rvalid}, phase);
    check(9, "irq", {3'b0, irq}, phase);
    check(10, "eq_sector", eq_sector, phase);
    check(11, "eq_pass", {2'b0, eq_pass}, phase);
    check(12, "s_axi_bresp", {2'b0, s_axi_bresp}, phase);
    check(13, "s_axi_rresp", {2'b0, s_axi_rresp}, phase);
    checked++;
  endtask

  // DATA OUTPUTS
  // Data that no valid qualifies may stay unknown, so it is only counted.
  int data_unknown = 0;

  // SEQUENCE
  // Outputs are sampled at the falling edge of clk, away from every rising edge.
  initial begin
    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    repeat (HELD_AXI_CYCLES) begin
      @(posedge axi_clk);
      repeat (2) begin
        @(negedge clk);
        check_controls("in reset");
      end
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (AFTER_CYCLES) begin
      @(negedge clk);
      check_controls("after reset");
      data_unknown += $countbits(eq_data, 1'bx, 1'bz) + $countbits(s_axi_rdata, 1'bx, 1'bz) +
                      $countbits(scan_out, 1'bx, 1'bz);
    end
    $display("FOUR_STATE checked %0d cycles of %0d control outputs, %0d unknown, %0d unknown data bit-cycles",
             checked, 14, unknown, data_unknown);
    $finish;
  end

  initial begin
    #(PERIOD_NS * (2 * (RESET_AXI_CYCLES + HELD_AXI_CYCLES) + AFTER_CYCLES + 100));
    $display("FOUR_STATE time-out");
    $finish;
  end

endmodule
