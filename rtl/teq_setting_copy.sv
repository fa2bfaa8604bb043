// Per-slot copies of the step sizes, watchdog limit and INIT values.
module teq_setting_copy #(
  parameter int NUM_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTERS
  input  logic [3:0]  mu_taps,
  input  logic [3:0]  mu_gain,
  input  logic [3:0]  mu_skew,
  input  logic [19:0] llr_watchdog,
  input  logic [7:0]  init_gain_a,
  input  logic [7:0]  init_gain_b,
  input  logic [15:0] init_delay_a,
  input  logic [15:0] init_delay_b,
  input  logic [63:0] init_taps_a,        // tap k in bits 8k+7 to 8k
  input  logic [63:0] init_taps_b,

  // SLOTS
  input  logic        fill_start,
  input  logic        fill_slot,
  input  logic        pass_slot,

  // RUNNING PASS
  output logic [3:0]  mu_taps_pass,
  output logic [3:0]  mu_gain_pass,
  output logic [3:0]  mu_skew_pass,
  output logic [19:0] llr_watchdog_pass,
  output logic [7:0]  init_gain_a_pass,
  output logic [7:0]  init_gain_b_pass,
  output logic [15:0] init_delay_a_pass,
  output logic [15:0] init_delay_b_pass,
  output logic [63:0] init_taps_a_pass,
  output logic [63:0] init_taps_b_pass
);

  localparam int TAP_BITS = 8 * NUM_TAPS;

  // COPIES
  logic [11:0]         copy_mu       [2];
  logic [19:0]         copy_watchdog [2];
  logic [15:0]         copy_gain     [2];     // reader B in 15:8
  logic [15:0]         copy_delay_a  [2];
  logic [15:0]         copy_delay_b  [2];
  logic [TAP_BITS-1:0] copy_taps_a   [2];
  logic [TAP_BITS-1:0] copy_taps_b   [2];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fill_start && fill_slot == 1'(slot)) begin
        copy_mu[slot]       <= {mu_skew, mu_gain, mu_taps};
        copy_watchdog[slot] <= llr_watchdog;
        copy_gain[slot]     <= {init_gain_b, init_gain_a};
        copy_delay_a[slot]  <= init_delay_a;
        copy_delay_b[slot]  <= init_delay_b;
        copy_taps_a[slot]   <= init_taps_a[TAP_BITS-1:0];
        copy_taps_b[slot]   <= init_taps_b[TAP_BITS-1:0];
      end
    end
  end

  // SELECT
  assign {mu_skew_pass, mu_gain_pass, mu_taps_pass} = copy_mu[pass_slot];
  assign llr_watchdog_pass                          = copy_watchdog[pass_slot];

  // A core reset loads the coefficient state from the registers themselves,
  // because the slots hold no sector then.
  always_comb begin
    init_taps_a_pass = '0;
    init_taps_b_pass = '0;
    if (rst_n) begin
      {init_gain_b_pass, init_gain_a_pass} = copy_gain[pass_slot];
      init_delay_a_pass                    = copy_delay_a[pass_slot];
      init_delay_b_pass                    = copy_delay_b[pass_slot];
      init_taps_a_pass[TAP_BITS-1:0]       = copy_taps_a[pass_slot];
      init_taps_b_pass[TAP_BITS-1:0]       = copy_taps_b[pass_slot];
    end else begin
      {init_gain_b_pass, init_gain_a_pass} = {init_gain_b, init_gain_a};
      init_delay_a_pass                    = init_delay_a;
      init_delay_b_pass                    = init_delay_b;
      init_taps_a_pass[TAP_BITS-1:0]       = init_taps_a[TAP_BITS-1:0];
      init_taps_b_pass[TAP_BITS-1:0]       = init_taps_b[TAP_BITS-1:0];
    end
  end

endmodule
