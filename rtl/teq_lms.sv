// Error, LMS gradients, coefficient state and phase lookup.
module teq_lms #(
  parameter int NUM_TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // GROUP AT THE ERROR STAGE
  input  logic                  eq_valid,
  input  logic [7:0]            eq_sample,     // eq[4h]
  input  logic [6:0]            ref_sample,    // ref[4h]
  input  logic                  ref_valid,     // the group may update the coefficients
  input  logic [23:0]           q_a,           // q_A[4h+3], q_A[4h+1], q_A[4h] from bit 23 down
  input  logic [23:0]           q_b,
  input  logic [8*NUM_TAPS-1:0] regressor_a,   // y_A[4h-k] one step later, tap k in bits 8k+7 to 8k
  input  logic [8*NUM_TAPS-1:0] regressor_b,

  // CONTROL
  input  logic                  reload,
  input  logic                  adapt_taps,
  input  logic                  adapt_gain,
  input  logic                  adapt_skew,
  input  logic [3:0]            mu_taps,
  input  logic [3:0]            mu_gain,
  input  logic [3:0]            mu_skew,
  input  logic [7:0]            init_gain_a,
  input  logic [7:0]            init_gain_b,
  input  logic [15:0]           init_delay_a,
  input  logic [15:0]           init_delay_b,
  input  logic [63:0]           init_taps_a,   // tap k in bits 8k+7 to 8k
  input  logic [63:0]           init_taps_b,

  // TO THE BROADCAST REGISTERS
  output logic [1:0]            offset_a,      // integer offset
  output logic [19:0]           coefficients_a, // |c[-1]|, c[0], c[1], |c[2]| from 19 down
  output logic [7:0]            gain_a,
  output logic [1:0]            offset_b,
  output logic [19:0]           coefficients_b,
  output logic [7:0]            gain_b,
  output logic [8*NUM_TAPS-1:0] taps_a,        // w = W[21:14], tap k in bits 8k+7 to 8k
  output logic [8*NUM_TAPS-1:0] taps_b,

  // READBACK
  output logic [15:0]           coef_gain,     // g_B 15:8, g_A 7:0
  output logic [15:0]           coef_delay_a,
  output logic [15:0]           coef_delay_b,
  output logic [63:0]           coef_taps_a,
  output logic [63:0]           coef_taps_b
);

  // ERROR AND REGRESSORS
  logic              error_valid;
  logic signed [8:0] error;
  logic signed [7:0] level_a;        // q[n]
  logic signed [7:0] level_b;
  logic signed [8:0] slope_a;        // q[n+1] - q[n-1]
  logic signed [8:0] slope_b;
  logic signed [7:0] lane3_last_a;   // q[n-1], lane 3 of the previous step
  logic signed [7:0] lane3_last_b;
  logic              adapting;
  logic              update;

  assign adapting = adapt_taps | adapt_gain | adapt_skew;
  assign update   = eq_valid & ref_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid  <= 1'b0;
      lane3_last_a <= '0;
      lane3_last_b <= '0;
    end else begin
      error_valid  <= update;
      lane3_last_a <= $signed(q_a[23:16]);
      lane3_last_b <= $signed(q_b[23:16]);
    end
  end

  always_ff @(posedge clk) begin
    if (update && adapting) begin
      error   <= 9'($signed(eq_sample)) - 9'($signed(ref_sample));
      level_a <= $signed(q_a[7:0]);
      level_b <= $signed(q_b[7:0]);
      slope_a <= 9'($signed(q_a[15:8])) - 9'(lane3_last_a);
      slope_b <= 9'($signed(q_b[15:8])) - 9'(lane3_last_b);
    end
  end

  // GRADIENT PRODUCTS
  logic               gradient_valid;
  logic signed [16:0] tap_gradient_a [NUM_TAPS];
  logic signed [16:0] tap_gradient_b [NUM_TAPS];
  logic signed [16:0] gain_gradient_a;
  logic signed [16:0] gain_gradient_b;
  logic signed [17:0] skew_gradient_a;
  logic signed [17:0] skew_gradient_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid && adapt_taps) begin
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        tap_gradient_a[tap] <= error * $signed(regressor_a[8*tap +: 8]);
        tap_gradient_b[tap] <= error * $signed(regressor_b[8*tap +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid && adapt_gain) begin
      gain_gradient_a <= error * level_a;
      gain_gradient_b <= error * level_b;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid && adapt_skew) begin
      skew_gradient_a <= error * slope_a;
      skew_gradient_b <= error * slope_b;
    end
  end

  // STEP SIZES
  // MU is copied into flops beside the shifters, so the long wires from the
  // register file do not share a cycle with the accumulators. MU changes only
  // while no pass runs, and group 0 needs it seven steps after it enters.
  logic [3:0] shift_taps;
  logic [3:0] shift_gain;
  logic [3:0] shift_skew;

  always_ff @(posedge clk) begin
    shift_taps <= mu_taps;
    shift_gain <= mu_gain;
    shift_skew <= mu_skew;
  end

  // COEFFICIENT STATE
  logic signed [21:0] tap_state_a [NUM_TAPS];    // W
  logic signed [21:0] tap_state_b [NUM_TAPS];
  logic [15:0]        gain_state_a;              // G
  logic [15:0]        gain_state_b;
  logic [15:0]        delay_state_a;             // D
  logic [15:0]        delay_state_b;
  logic signed [22:0] tap_next_a [NUM_TAPS];
  logic signed [22:0] tap_next_b [NUM_TAPS];
  logic signed [18:0] gain_next_a;
  logic signed [18:0] gain_next_b;
  logic signed [18:0] delay_next_a;
  logic signed [18:0] delay_next_b;

  always_comb begin
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      tap_next_a[tap] = 23'(tap_state_a[tap]) - 23'(tap_gradient_a[tap] >>> shift_taps);
      tap_next_b[tap] = 23'(tap_state_b[tap]) - 23'(tap_gradient_b[tap] >>> shift_taps);
    end
  end

  assign gain_next_a  = $signed({3'b000, gain_state_a}) - 19'(gain_gradient_a >>> shift_gain);
  assign gain_next_b  = $signed({3'b000, gain_state_b}) - 19'(gain_gradient_b >>> shift_gain);
  assign delay_next_a = $signed({3'b000, delay_state_a}) + 19'(skew_gradient_a >>> shift_skew);
  assign delay_next_b = $signed({3'b000, delay_state_b}) + 19'(skew_gradient_b >>> shift_skew);

  // Reset loads the INIT values, so the state after a core reset matches a reload.
  always_ff @(posedge clk) begin
    if (!rst_n || reload) begin
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        tap_state_a[tap] <= {init_taps_a[8*tap +: 8], 14'd0};
        tap_state_b[tap] <= {init_taps_b[8*tap +: 8], 14'd0};
      end
    end else if (gradient_valid && adapt_taps) begin
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        tap_state_a[tap] <= saturate_tap(tap_next_a[tap]);
        tap_state_b[tap] <= saturate_tap(tap_next_b[tap]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reload) begin
      gain_state_a <= {init_gain_a, 8'd0};
      gain_state_b <= {init_gain_b, 8'd0};
    end else if (gradient_valid && adapt_gain) begin
      gain_state_a <= clamp_unsigned(gain_next_a);
      gain_state_b <= clamp_unsigned(gain_next_b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reload) begin
      delay_state_a <= init_delay_a;
      delay_state_b <= init_delay_b;
    end else if (gradient_valid && adapt_skew) begin
      delay_state_a <= clamp_unsigned(delay_next_a);
      delay_state_b <= clamp_unsigned(delay_next_b);
    end
  end

  // PHASE LOOKUP
  // The broadcast registers that follow sit in the interpolators and the FIR,
  // beside the lanes that use them.
  always_ff @(posedge clk) begin
    offset_a       <= delay_state_a[15:14];
    offset_b       <= delay_state_b[15:14];
    coefficients_a <= phase_row(delay_state_a[13:9]);
    coefficients_b <= phase_row(delay_state_b[13:9]);
    gain_a         <= gain_state_a[15:8];
    gain_b         <= gain_state_b[15:8];
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      taps_a[8*tap +: 8] <= tap_state_a[tap][21:14];
      taps_b[8*tap +: 8] <= tap_state_b[tap][21:14];
    end
  end

  // READBACK
  assign coef_gain    = {gain_state_b[15:8], gain_state_a[15:8]};
  assign coef_delay_a = delay_state_a;
  assign coef_delay_b = delay_state_b;

  always_comb begin
    coef_taps_a = '0;
    coef_taps_b = '0;
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      coef_taps_a[8*tap +: 8] = tap_state_a[tap][21:14];
      coef_taps_b[8*tap +: 8] = tap_state_b[tap][21:14];
    end
  end

  function automatic logic signed [21:0] saturate_tap(input logic signed [22:0] value);
    if (value[22] != value[21]) begin
      return {value[22], {21{~value[22]}}};
    end
    return value[21:0];
  endfunction

  function automatic logic [15:0] clamp_unsigned(input logic signed [18:0] value);
    if (value[18]) begin
      return 16'h0000;
    end
    if (value[17:16] != 2'b00) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

  // Magnitudes of c[-1] and c[2], which are never positive, then c[0] and c[1].
  function automatic logic [19:0] phase_row(input logic [4:0] phase);
    case (phase)
      5'd0: return {3'd0, 7'd64, 7'd0, 3'd0};
      5'd1: return {3'd1, 7'd63, 7'd2, 3'd0};
      5'd2: return {3'd1, 7'd62, 7'd4, 3'd1};
      5'd3: return {3'd2, 7'd60, 7'd6, 3'd1};
      5'd4: return {3'd2, 7'd59, 7'd8, 3'd1};
      5'd5: return {3'd3, 7'd58, 7'd11, 3'd2};
      5'd6: return {3'd3, 7'd56, 7'd13, 3'd2};
      5'd7: return {3'd3, 7'd54, 7'd15, 3'd2};
      5'd8: return {3'd4, 7'd53, 7'd18, 3'd3};
      5'd9: return {3'd4, 7'd51, 7'd20, 3'd3};
      5'd10: return {3'd4, 7'd49, 7'd22, 3'd3};
      5'd11: return {3'd4, 7'd47, 7'd24, 3'd3};
      5'd12: return {3'd4, 7'd45, 7'd27, 3'd3};
      5'd13: return {3'd4, 7'd43, 7'd29, 3'd4};
      5'd14: return {3'd4, 7'd40, 7'd31, 3'd4};
      5'd15: return {3'd4, 7'd38, 7'd34, 3'd4};
      5'd16: return {3'd4, 7'd36, 7'd36, 3'd4};
      5'd17: return {3'd4, 7'd34, 7'd38, 3'd4};
      5'd18: return {3'd4, 7'd31, 7'd40, 3'd4};
      5'd19: return {3'd4, 7'd29, 7'd43, 3'd4};
      5'd20: return {3'd3, 7'd27, 7'd45, 3'd4};
      5'd21: return {3'd3, 7'd24, 7'd47, 3'd4};
      5'd22: return {3'd3, 7'd22, 7'd49, 3'd4};
      5'd23: return {3'd3, 7'd20, 7'd51, 3'd4};
      5'd24: return {3'd3, 7'd18, 7'd53, 3'd4};
      5'd25: return {3'd2, 7'd15, 7'd54, 3'd3};
      5'd26: return {3'd2, 7'd13, 7'd56, 3'd3};
      5'd27: return {3'd2, 7'd11, 7'd58, 3'd3};
      5'd28: return {3'd1, 7'd8, 7'd59, 3'd2};
      5'd29: return {3'd1, 7'd6, 7'd60, 3'd2};
      5'd30: return {3'd1, 7'd4, 7'd62, 3'd1};
      5'd31: return {3'd0, 7'd2, 7'd63, 3'd1};
    endcase
  endfunction

endmodule
