// Top level of the equalization and alignment engine.
module teq #(
  parameter int NUM_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // SAMPLE INPUT
  input  logic [23:0] smp_data,
  input  logic        smp_valid,

  // EQUALIZED OUTPUT
  output logic [31:0] eq_data,
  output logic [3:0]  eq_sector,
  output logic [1:0]  eq_pass,
  output logic        eq_final,
  output logic        eq_last,
  output logic        eq_valid,
  input  logic        eq_ready,

  // LLR RETURN
  input  logic [15:0] llr_data,
  input  logic        llr_valid,
  output logic        llr_ready,

  // REGISTER FILE
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
