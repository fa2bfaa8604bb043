// Wrapper around one 2048x39 single-port SRAM macro.
module teq_sram (
  input  logic        clk,
  input  logic        ce,          // access enable
  input  logic        we,          // write when ce is also high
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata        // valid the cycle after a read with ce high
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
