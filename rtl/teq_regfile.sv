// AXI4-Lite register file on axi_clk, reading core-domain state directly.
module teq_regfile #(
  parameter int NUM_TAPS = 6
) (
  input  logic        axi_clk,
  input  logic        rst_n,              // AXI reset, distributed
  input  logic        core_rst_n,         // low from the core reset port register until the reset has left every core flop

  // AXI4-LITE
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // CONFIGURATION
  output logic        enable,
  output logic        adapt_taps,
  output logic        adapt_gain,
  output logic        adapt_skew,
  output logic        parity_invert,
  output logic [15:0] sector_len,
  output logic [2:0]  passes,
  output logic [3:0]  mu_taps,
  output logic [3:0]  mu_gain,
  output logic [3:0]  mu_skew,
  output logic [19:0] llr_watchdog,
  output logic [7:0]  init_gain_a,
  output logic [7:0]  init_gain_b,
  output logic [15:0] init_delay_a,
  output logic [15:0] init_delay_b,
  output logic [63:0] init_taps_a,        // tap k in bits 8k+7 to 8k
  output logic [63:0] init_taps_b,

  // COMMAND TOGGLES
  output logic        event_clear_toggle,
  output logic [5:0]  event_clear_mask,
  output logic        reload_toggle,
  output logic [4:0]  count_clear_toggle, // DONE, DROPPED, SHORT, TIMEOUT, PARITY

  // CORE-DOMAIN STATE
  input  logic [5:0]  status,
  input  logic [5:0]  events,
  input  logic [15:0] count_done,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_short,
  input  logic [15:0] count_timeout,
  input  logic [15:0] count_parity,
  input  logic [15:0] coef_gain,
  input  logic [15:0] coef_delay_a,
  input  logic [15:0] coef_delay_b,
  input  logic [63:0] coef_taps_a,
  input  logic [63:0] coef_taps_b
);

  localparam logic [31:0] BLOCK_ID = 32'h5445_5131;

  // PORT REGISTERS
  logic        aw_valid_q;
  logic [11:2] aw_addr_q;
  logic        w_valid_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_valid_q;
  logic [11:2] ar_addr_q;

  always_ff @(posedge axi_clk) begin
    aw_valid_q <= s_axi_awvalid;
    w_valid_q  <= s_axi_wvalid;
    ar_valid_q <= s_axi_arvalid;
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid) begin
      ar_addr_q <= s_axi_araddr[11:2];
    end
  end

  // HANDSHAKE
  // Core-domain addresses wait while the core is in reset, so no strobe is lost
  // and no reset value is read.
  logic aw_core;
  logic ar_core;
  logic write_ready_q;
  logic read_ready_q;
  logic write_fire;
  logic read_fire;
  logic b_load;
  logic r_load;

  assign aw_core = aw_addr_q[11:8] == 4'h1;
  assign ar_core = ar_addr_q[11:8] == 4'h1;

  assign write_fire = write_ready_q;
  assign read_fire  = read_ready_q;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= aw_valid_q && w_valid_q && !write_ready_q && !s_axi_bvalid &&
                       (core_rst_n || !aw_core);
      read_ready_q  <= ar_valid_q && !read_ready_q && !s_axi_rvalid &&
                       (core_rst_n || !ar_core);
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // The ready inputs reach only these load enables.
  assign b_load = s_axi_bready | ~s_axi_bvalid;
  assign r_load = s_axi_rready | ~s_axi_rvalid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (b_load) begin
      s_axi_bvalid <= write_fire;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (r_load) begin
      s_axi_rvalid <= read_fire;
    end
  end

  // WRITE DECODE
  logic [9:0]  write_index;
  logic [19:0] byte_mask;
  logic [15:0] merged_len;
  logic [19:0] merged_watchdog;
  logic [15:0] merged_delay_a;
  logic [15:0] merged_delay_b;
  logic [15:0] clamped_len;
  logic [2:0]  clamped_passes;

  assign write_index = aw_addr_q[11:2];
  assign byte_mask   = {{4{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

  logic [31:0] ctrl_value;
  logic [31:0] mu_value;

  assign ctrl_value      = {23'd0, parity_invert, 4'd0, adapt_skew, adapt_gain, adapt_taps, enable};
  assign mu_value        = {12'd0, mu_skew, 4'd0, mu_gain, 4'd0, mu_taps};
  assign merged_len      = (sector_len & ~byte_mask[15:0]) | (w_data_q[15:0] & byte_mask[15:0]);
  assign merged_watchdog = (llr_watchdog & ~byte_mask[19:0]) | (w_data_q[19:0] & byte_mask[19:0]);
  assign merged_delay_a  = (init_delay_a & ~byte_mask[15:0]) | (w_data_q[15:0] & byte_mask[15:0]);
  assign merged_delay_b  = (init_delay_b & ~byte_mask[15:0]) | (w_data_q[15:0] & byte_mask[15:0]);

  always_comb begin
    if (merged_len < 16'd4) begin
      clamped_len = 16'd4;
    end else if (merged_len > 16'd36800) begin
      clamped_len = 16'd36800;
    end else begin
      clamped_len = {merged_len[15:2], 2'b00};
    end
  end

  always_comb begin
    if (w_data_q[2:0] == 3'd0) begin
      clamped_passes = 3'd1;
    end else if (w_data_q[2:0] > 3'd4) begin
      clamped_passes = 3'd4;
    end else begin
      clamped_passes = w_data_q[2:0];
    end
  end

  // AXI-DOMAIN REGISTERS
  logic [5:0] irq_enable;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      adapt_taps    <= 1'b1;
      adapt_gain    <= 1'b1;
      adapt_skew    <= 1'b1;
      parity_invert <= 1'b0;
    end else if (write_fire && write_index == 10'h001) begin
      if (w_strb_q[0]) begin
        enable     <= w_data_q[0];
        adapt_taps <= w_data_q[1];
        adapt_gain <= w_data_q[2];
        adapt_skew <= w_data_q[3];
      end
      if (w_strb_q[1]) begin
        parity_invert <= w_data_q[8];
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      sector_len <= 16'd36800;
    end else if (write_fire && write_index == 10'h002 && w_strb_q[1:0] != 2'b00) begin
      sector_len <= clamped_len;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      passes <= 3'd2;
    end else if (write_fire && write_index == 10'h003 && w_strb_q[0]) begin
      passes <= clamped_passes;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      mu_taps <= 4'd4;
      mu_gain <= 4'd4;
      mu_skew <= 4'd4;
    end else if (write_fire && write_index == 10'h004) begin
      if (w_strb_q[0]) begin
        mu_taps <= w_data_q[3:0];
      end
      if (w_strb_q[1]) begin
        mu_gain <= w_data_q[11:8];
      end
      if (w_strb_q[2]) begin
        mu_skew <= w_data_q[19:16];
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      llr_watchdog <= 20'd20000;
    end else if (write_fire && write_index == 10'h005) begin
      llr_watchdog <= merged_watchdog;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_fire && write_index == 10'h006 && w_strb_q[0]) begin
      irq_enable <= w_data_q[5:0];
    end
  end

  // INIT REGISTERS
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      init_gain_a <= 8'h40;
      init_gain_b <= 8'h40;
    end else if (write_fire && write_index == 10'h008) begin
      if (w_strb_q[0]) begin
        init_gain_a <= w_data_q[7:0];
      end
      if (w_strb_q[1]) begin
        init_gain_b <= w_data_q[15:8];
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      init_delay_a <= 16'h4000;
    end else if (write_fire && write_index == 10'h009) begin
      init_delay_a <= merged_delay_a;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      init_delay_b <= 16'h4000;
    end else if (write_fire && write_index == 10'h00A) begin
      init_delay_b <= merged_delay_b;
    end
  end

  // Taps at or above NUM_TAPS have no register and read as 0.
  logic [63:0] tap_mask;

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      tap_mask[8*tap +: 8] = (tap < NUM_TAPS) ? 8'hFF : 8'h00;
    end
  end

  logic [31:0] strobe_mask;
  logic [31:0] merged_taps_a_low;
  logic [31:0] merged_taps_a_high;
  logic [31:0] merged_taps_b_low;
  logic [31:0] merged_taps_b_high;

  assign strobe_mask        = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  assign merged_taps_a_low  = ((init_taps_a[31:0] & ~strobe_mask) | (w_data_q & strobe_mask)) & tap_mask[31:0];
  assign merged_taps_a_high = ((init_taps_a[63:32] & ~strobe_mask) | (w_data_q & strobe_mask)) & tap_mask[63:32];
  assign merged_taps_b_low  = ((init_taps_b[31:0] & ~strobe_mask) | (w_data_q & strobe_mask)) & tap_mask[31:0];
  assign merged_taps_b_high = ((init_taps_b[63:32] & ~strobe_mask) | (w_data_q & strobe_mask)) & tap_mask[63:32];

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      init_taps_a[31:0] <= 32'h20;
    end else if (write_fire && write_index == 10'h00C) begin
      init_taps_a[31:0] <= merged_taps_a_low;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      init_taps_a[63:32] <= 32'h0;
    end else if (write_fire && write_index == 10'h00D) begin
      init_taps_a[63:32] <= merged_taps_a_high;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      init_taps_b[31:0] <= 32'h20;
    end else if (write_fire && write_index == 10'h00E) begin
      init_taps_b[31:0] <= merged_taps_b_low;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      init_taps_b[63:32] <= 32'h0;
    end else if (write_fire && write_index == 10'h00F) begin
      init_taps_b[63:32] <= merged_taps_b_high;
    end
  end

  // CORE COMMANDS
  // Each write flips one toggle, which the core compares with its own copy.
  logic any_strobe;

  assign any_strobe = w_strb_q != 4'd0;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      event_clear_toggle <= 1'b0;
      event_clear_mask   <= '0;
    end else if (write_fire && write_index == 10'h041) begin
      event_clear_toggle <= ~event_clear_toggle;
      event_clear_mask   <= w_data_q[5:0] & {6{w_strb_q[0]}};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      reload_toggle <= 1'b0;
    end else if (write_fire && write_index == 10'h042 && w_strb_q[0] && w_data_q[0]) begin
      reload_toggle <= ~reload_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      count_clear_toggle <= '0;
    end else if (write_fire && any_strobe) begin
      for (int counter = 0; counter < 5; counter++) begin
        if (write_index == 10'h044 + 10'(counter)) begin
          count_clear_toggle[counter] <= ~count_clear_toggle[counter];
        end
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (ar_addr_q[11:2])
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = ctrl_value;
      10'h002: read_value = {16'd0, sector_len};
      10'h003: read_value = {29'd0, passes};
      10'h004: read_value = mu_value;
      10'h005: read_value = {12'd0, llr_watchdog};
      10'h006: read_value = {26'd0, irq_enable};
      10'h008: read_value = {16'd0, init_gain_b, init_gain_a};
      10'h009: read_value = {16'd0, init_delay_a};
      10'h00A: read_value = {16'd0, init_delay_b};
      10'h00C: read_value = init_taps_a[31:0];
      10'h00D: read_value = init_taps_a[63:32];
      10'h00E: read_value = init_taps_b[31:0];
      10'h00F: read_value = init_taps_b[63:32];
      10'h040: read_value = {26'd0, status};
      10'h041: read_value = {26'd0, events};
      10'h044: read_value = {16'd0, count_done};
      10'h045: read_value = {16'd0, count_dropped};
      10'h046: read_value = {16'd0, count_short};
      10'h047: read_value = {16'd0, count_timeout};
      10'h048: read_value = {16'd0, count_parity};
      10'h050: read_value = {16'd0, coef_gain};
      10'h051: read_value = {16'd0, coef_delay_a};
      10'h052: read_value = {16'd0, coef_delay_b};
      10'h054: read_value = coef_taps_a[31:0] & tap_mask[31:0];
      10'h055: read_value = coef_taps_a[63:32] & tap_mask[63:32];
      10'h056: read_value = coef_taps_b[31:0] & tap_mask[31:0];
      10'h057: read_value = coef_taps_b[63:32] & tap_mask[63:32];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

  // INTERRUPT
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (events & irq_enable) != 6'd0;
    end
  end

endmodule
