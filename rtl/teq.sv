// Top level of the equalization and alignment engine.
module teq #(
  parameter int NUM_TAPS = 4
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

  localparam int RESET_STAGES = 2;

  // CORE RESET
  // The sample input is delayed by the same number of stages inside the writer.
  logic core_reset_port;
  logic rst_n_core;
  logic rst_n_core_next;

  always_ff @(posedge clk) begin
    core_reset_port <= rst_n;
  end

  teq_reset_pipe #(.STAGES(RESET_STAGES)) u_reset_core (
    .clk       (clk),
    .rst_n_in   (core_reset_port),
    .rst_n_out  (rst_n_core),
    .rst_n_next (rst_n_core_next)
  );

  // AXI RESET
  logic axi_reset_port;
  logic rst_n_axi;

  always_ff @(posedge axi_clk) begin
    axi_reset_port <= axi_rst_n;
  end

  teq_reset_pipe #(.STAGES(RESET_STAGES)) u_reset_axi (
    .clk       (axi_clk),
    .rst_n_in   (axi_reset_port),
    .rst_n_out  (rst_n_axi),
    .rst_n_next ()
  );

  // CONFIGURATION
  logic        enable;
  logic        adapt_taps;
  logic        adapt_gain;
  logic        adapt_skew;
  logic        parity_invert;
  logic [15:0] sector_len;
  logic [2:0]  passes;
  logic [3:0]  mu_taps;
  logic [3:0]  mu_gain;
  logic [3:0]  mu_skew;
  logic [19:0] llr_watchdog;
  logic [7:0]  init_gain_a;
  logic [7:0]  init_gain_b;
  logic [15:0] init_delay_a;
  logic [15:0] init_delay_b;
  logic [63:0] init_taps_a;
  logic [63:0] init_taps_b;
  logic        event_clear_toggle;
  logic [5:0]  event_clear_mask;
  logic        reload_toggle;
  logic [4:0]  count_clear_toggle;

  // CORE STATE
  logic [5:0]  status;
  logic [5:0]  events;
  logic [15:0] count_done;
  logic [15:0] count_dropped;
  logic [15:0] count_short;
  logic [15:0] count_timeout;
  logic [15:0] count_parity;
  logic [15:0] coef_gain;
  logic [15:0] coef_delay_a;
  logic [15:0] coef_delay_b;
  logic [63:0] coef_taps_a;
  logic [63:0] coef_taps_b;

  // REGISTER FILE
  // Core-domain accesses are held from the cycle after rst_n is registered low,
  // so a handshake never overlaps the core reset. The port register and both
  // pipeline stages are all high only once the reset has ended in every core flop.
  logic core_reset_clear;

  assign core_reset_clear = core_reset_port & rst_n_core_next & rst_n_core;

  teq_regfile #(.NUM_TAPS(NUM_TAPS)) u_regfile (
    .axi_clk            (axi_clk),
    .rst_n              (rst_n_axi),
    .core_rst_n         (core_reset_clear),
    .s_axi_awaddr       (s_axi_awaddr[11:2]),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr[11:2]),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .enable             (enable),
    .adapt_taps         (adapt_taps),
    .adapt_gain         (adapt_gain),
    .adapt_skew         (adapt_skew),
    .parity_invert      (parity_invert),
    .sector_len         (sector_len),
    .passes             (passes),
    .mu_taps            (mu_taps),
    .mu_gain            (mu_gain),
    .mu_skew            (mu_skew),
    .llr_watchdog       (llr_watchdog),
    .init_gain_a        (init_gain_a),
    .init_gain_b        (init_gain_b),
    .init_delay_a       (init_delay_a),
    .init_delay_b       (init_delay_b),
    .init_taps_a        (init_taps_a),
    .init_taps_b        (init_taps_b),
    .event_clear_toggle (event_clear_toggle),
    .event_clear_mask   (event_clear_mask),
    .reload_toggle      (reload_toggle),
    .count_clear_toggle (count_clear_toggle),
    .status             (status),
    .events             (events),
    .count_done         (count_done),
    .count_dropped      (count_dropped),
    .count_short        (count_short),
    .count_timeout      (count_timeout),
    .count_parity       (count_parity),
    .coef_gain          (coef_gain),
    .coef_delay_a       (coef_delay_a),
    .coef_delay_b       (coef_delay_b),
    .coef_taps_a        (coef_taps_a),
    .coef_taps_b        (coef_taps_b)
  );

  // SEQUENCER
  logic        fill_start;
  logic        fill_slot;
  logic        fill_done;
  logic        fill_short;
  logic        sector_dropped;
  logic        sector_long;
  logic [1:0]  slot_free;
  logic        pass_start;
  logic        pass_slot;
  logic [15:0] pass_len;
  logic [1:0]  pass_number;
  logic        pass_final;
  logic [3:0]  pass_sector;
  logic        pass_reload;
  logic        pass_interlock;
  logic        adapt_taps_pass;
  logic        adapt_gain_pass;
  logic        adapt_skew_pass;
  logic        pass_issue;
  logic        pass_done;
  logic        pass_abort;
  logic        llr_wait;
  logic        earlier_held;
  logic        sector_sent;
  logic [1:0]  parity_sample;
  logic        parity_llr;
  logic [19:0] llr_watchdog_pass;       // from the setting copies below

  teq_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .axi_rst_n          (rst_n_axi),
    .sector_len         (sector_len),
    .passes             (passes),
    .adapt_taps         (adapt_taps),
    .adapt_gain         (adapt_gain),
    .adapt_skew         (adapt_skew),
    .llr_watchdog       (llr_watchdog_pass),
    .event_clear_toggle (event_clear_toggle),
    .event_clear_mask   (event_clear_mask),
    .reload_toggle      (reload_toggle),
    .count_clear_toggle (count_clear_toggle),
    .fill_start         (fill_start),
    .fill_slot          (fill_slot),
    .fill_done          (fill_done),
    .fill_short         (fill_short),
    .sector_dropped     (sector_dropped),
    .sector_long        (sector_long),
    .slot_free          (slot_free),
    .pass_issue         (pass_issue),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_len           (pass_len),
    .pass_number        (pass_number),
    .pass_final         (pass_final),
    .pass_sector        (pass_sector),
    .pass_reload        (pass_reload),
    .pass_interlock     (pass_interlock),
    .adapt_taps_pass    (adapt_taps_pass),
    .adapt_gain_pass    (adapt_gain_pass),
    .adapt_skew_pass    (adapt_skew_pass),
    .pass_done          (pass_done),
    .llr_wait           (llr_wait),
    .earlier_held       (earlier_held),
    .pass_abort         (pass_abort),
    .sector_sent        (sector_sent),
    .parity_sample      (parity_sample),
    .parity_llr         (parity_llr),
    .status             (status),
    .events             (events),
    .count_done         (count_done),
    .count_dropped      (count_dropped),
    .count_short        (count_short),
    .count_timeout      (count_timeout),
    .count_parity       (count_parity)
  );

  // SETTING COPIES
  logic [3:0]  mu_taps_pass;
  logic [3:0]  mu_gain_pass;
  logic [3:0]  mu_skew_pass;
  logic [7:0]  init_gain_a_pass;
  logic [7:0]  init_gain_b_pass;
  logic [15:0] init_delay_a_pass;
  logic [15:0] init_delay_b_pass;
  logic [63:0] init_taps_a_pass;
  logic [63:0] init_taps_b_pass;

  teq_setting_copy #(.NUM_TAPS(NUM_TAPS)) u_setting_copy (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .mu_taps           (mu_taps),
    .mu_gain           (mu_gain),
    .mu_skew           (mu_skew),
    .llr_watchdog      (llr_watchdog),
    .init_gain_a       (init_gain_a),
    .init_gain_b       (init_gain_b),
    .init_delay_a      (init_delay_a),
    .init_delay_b      (init_delay_b),
    .init_taps_a       (init_taps_a),
    .init_taps_b       (init_taps_b),
    .fill_start        (fill_start),
    .fill_slot         (fill_slot),
    .pass_slot         (pass_slot),
    .mu_taps_pass      (mu_taps_pass),
    .mu_gain_pass      (mu_gain_pass),
    .mu_skew_pass      (mu_skew_pass),
    .llr_watchdog_pass (llr_watchdog_pass),
    .init_gain_a_pass  (init_gain_a_pass),
    .init_gain_b_pass  (init_gain_b_pass),
    .init_delay_a_pass (init_delay_a_pass),
    .init_delay_b_pass (init_delay_b_pass),
    .init_taps_a_pass  (init_taps_a_pass),
    .init_taps_b_pass  (init_taps_b_pass)
  );

  // SAMPLE WRITER
  logic        write_valid;
  logic        write_slot;
  logic [1:0]  write_macro;
  logic [10:0] write_addr;
  logic [35:0] write_data_a;
  logic [35:0] write_data_b;
  logic        writer_busy;
  logic        writer_busy_next;

  teq_sample_writer #(.DELAY_STAGES(RESET_STAGES)) u_sample_writer (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .rst_n_next     (rst_n_core_next),
    .scan_en        (scan_en),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .enable         (enable),
    .sector_len     (sector_len),
    .slot_free      (slot_free),
    .fill_start     (fill_start),
    .fill_slot      (fill_slot),
    .fill_done      (fill_done),
    .fill_short     (fill_short),
    .sector_dropped (sector_dropped),
    .sector_long    (sector_long),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_macro    (write_macro),
    .write_addr     (write_addr),
    .write_data_a   (write_data_a),
    .write_data_b   (write_data_b),
    .busy           (writer_busy),
    .busy_next      (writer_busy_next)
  );

  // STORE CLOCK AND PIPELINE CLOCK
  // The gates sit at the clock root and see their clock well before the
  // registers that decide their enables, so each enable is a register set one
  // cycle ahead. The store gate stays open one cycle after the last access.
  logic store_clk;
  logic store_active;
  logic store_enable;
  logic sample_active;
  logic reader_active;
  logic pipe_clk;
  logic pipe_enable;
  logic advance;

  assign store_active = pass_start || reader_active || writer_busy || sample_active;

  always_ff @(posedge clk) begin
    store_enable <= !rst_n_core_next || pass_issue || writer_busy_next || store_active;
  end

  always_ff @(posedge clk) begin
    if (rst_n_core) begin
      assert (store_enable || !store_active);
    end
  end

  teq_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store_enable),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  teq_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // SAMPLE STORE
  logic        read_valid;
  logic        read_slot;
  logic [1:0]  read_macro;
  logic [10:0] read_addr;
  logic        return_valid;
  logic [35:0] return_data_a;
  logic [35:0] return_data_b;

  teq_sample_store u_sample_store (
    .clk           (store_clk),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode),
    .parity_invert (parity_invert),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_macro   (write_macro),
    .write_addr    (write_addr),
    .write_data_a  (write_data_a),
    .write_data_b  (write_data_b),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_macro    (read_macro),
    .read_addr     (read_addr),
    .return_valid  (return_valid),
    .return_data_a (return_data_a),
    .return_data_b (return_data_b),
    .parity_error  (parity_sample),
    .active        (sample_active)
  );

  // SAMPLE READER
  logic        group_now;
  logic        group_next;
  logic        grp_valid;
  logic        grp_last;
  logic [59:0] win_a;
  logic [59:0] win_b;
  logic        reload;

  teq_sample_reader u_sample_reader (
    .clk           (store_clk),
    .pipe_clk      (pipe_clk),
    .rst_n         (rst_n_core),
    .advance       (advance),
    .pass_start    (pass_start),
    .pass_slot     (pass_slot),
    .pass_len      (pass_len),
    .pass_reload   (pass_reload),
    .pass_done     (pass_done),
    .active        (reader_active),
    .group_now     (group_now),
    .group_next    (group_next),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_macro    (read_macro),
    .read_addr     (read_addr),
    .return_valid  (return_valid),
    .return_data_a (return_data_a),
    .return_data_b (return_data_b),
    .grp_valid     (grp_valid),
    .grp_last      (grp_last),
    .win_a         (win_a),
    .win_b         (win_b),
    .reload        (reload)
  );

  // LLR STORE
  logic        llr_block;
  logic [11:0] ref_llr;
  logic        ref_valid;

  teq_llr_store u_llr_store (
    .clk            (clk),
    .pipe_clk       (pipe_clk),
    .rst_n          (rst_n_core),
    .rst_n_next     (rst_n_core_next),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .parity_invert  (parity_invert),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .pass_issue     (pass_issue),
    .pass_active    (reader_active),
    .pass_start     (pass_start),
    .pass_len       (pass_len),
    .pass_final     (pass_final),
    .pass_interlock (pass_interlock),
    .pass_abort     (pass_abort),
    .pass_done      (pass_done),
    .advance        (advance),
    .group_now      (group_now),
    .group_next     (group_next),
    .llr_block      (llr_block),
    .ref_llr        (ref_llr),
    .ref_valid      (ref_valid),
    .parity_error   (parity_llr)
  );

  // ALIGNMENT LOOP
  logic [1:0]            offset_a;
  logic [1:0]            offset_b;
  logic [19:0]           coefficients_a;
  logic [19:0]           coefficients_b;
  logic [7:0]            gain_a;
  logic [7:0]            gain_b;
  logic [31:0]           y_a;
  logic [31:0]           y_b;
  logic [8*NUM_TAPS-1:0] taps_a;
  logic [8*NUM_TAPS-1:0] taps_b;
  logic                  eq_out_valid;
  logic [31:0]           eq_out_data;
  logic                  eq_out_last;
  logic [23:0]           q_a;
  logic [23:0]           q_b;
  logic [8*NUM_TAPS-1:0] regressor_a;
  logic [8*NUM_TAPS-1:0] regressor_b;
  logic [6:0]            ref_sample;
  logic                  ref_sample_valid;

  teq_interp u_interp_a (
    .clk          (pipe_clk),
    .rst_n        (rst_n_core),
    .window       (win_a),
    .offset       (offset_a),
    .coefficients (coefficients_a),
    .gain         (gain_a),
    .y            (y_a)
  );

  teq_interp u_interp_b (
    .clk          (pipe_clk),
    .rst_n        (rst_n_core),
    .window       (win_b),
    .offset       (offset_b),
    .coefficients (coefficients_b),
    .gain         (gain_b),
    .y            (y_b)
  );

  teq_fir #(.NUM_TAPS(NUM_TAPS)) u_fir (
    .clk          (pipe_clk),
    .rst_n        (rst_n_core),
    .grp_valid    (grp_valid),
    .grp_last     (grp_last),
    .y_a          (y_a),
    .y_b          (y_b),
    .taps_a       (taps_a),
    .taps_b       (taps_b),
    .eq_out_valid (eq_out_valid),
    .eq_out_data  (eq_out_data),
    .eq_out_last  (eq_out_last),
    .q_a          (q_a),
    .q_b          (q_b),
    .regressor_a  (regressor_a),
    .regressor_b  (regressor_b)
  );

  teq_reference u_reference (
    .clk              (pipe_clk),
    .ref_llr          (ref_llr),
    .ref_valid        (ref_valid),
    .ref_sample       (ref_sample),
    .ref_sample_valid (ref_sample_valid)
  );

  teq_lms #(.NUM_TAPS(NUM_TAPS)) u_lms (
    .clk            (pipe_clk),
    .rst_n          (rst_n_core),
    .eq_valid       (eq_out_valid),
    .eq_sample      (eq_out_data[7:0]),
    .ref_sample     (ref_sample),
    .ref_valid      (ref_sample_valid),
    .q_a            (q_a),
    .q_b            (q_b),
    .regressor_a    (regressor_a),
    .regressor_b    (regressor_b),
    .reload         (reload),
    .adapt_taps     (adapt_taps_pass),
    .adapt_gain     (adapt_gain_pass),
    .adapt_skew     (adapt_skew_pass),
    .mu_taps        (mu_taps_pass),
    .mu_gain        (mu_gain_pass),
    .mu_skew        (mu_skew_pass),
    .init_gain_a    (init_gain_a_pass),
    .init_gain_b    (init_gain_b_pass),
    .init_delay_a   (init_delay_a_pass),
    .init_delay_b   (init_delay_b_pass),
    .init_taps_a    (init_taps_a_pass),
    .init_taps_b    (init_taps_b_pass),
    .offset_a       (offset_a),
    .coefficients_a (coefficients_a),
    .gain_a         (gain_a),
    .offset_b       (offset_b),
    .coefficients_b (coefficients_b),
    .gain_b         (gain_b),
    .taps_a         (taps_a),
    .taps_b         (taps_b),
    .coef_gain      (coef_gain),
    .coef_delay_a   (coef_delay_a),
    .coef_delay_b   (coef_delay_b),
    .coef_taps_a    (coef_taps_a),
    .coef_taps_b    (coef_taps_b)
  );

  // OUTPUT
  teq_output u_output (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .rst_n_next   (rst_n_core_next),
    .scan_en      (scan_en),
    .eq_out_valid (eq_out_valid),
    .eq_out_data  (eq_out_data),
    .eq_out_last  (eq_out_last),
    .pass_start   (pass_start),
    .pass_sector  (pass_sector),
    .pass_number  (pass_number),
    .pass_final   (pass_final),
    .pipe_active  (reader_active),
    .llr_block    (llr_block),
    .advance      (advance),
    .pipe_enable  (pipe_enable),
    .llr_wait     (llr_wait),
    .earlier_held (earlier_held),
    .eq_data      (eq_data),
    .eq_sector    (eq_sector),
    .eq_pass      (eq_pass),
    .eq_final     (eq_final),
    .eq_last      (eq_last),
    .eq_valid     (eq_valid),
    .eq_ready     (eq_ready),
    .sector_sent  (sector_sent)
  );

  // TEST
  // Chains are stitched after placement, so scan_out is tied here.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};
  assign scan_out      = '0;

endmodule
