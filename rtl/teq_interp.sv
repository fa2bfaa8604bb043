// Window select, fractional-delay interpolator and gain of one reader, four lanes.
module teq_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [59:0] window,        // x[4h-5] to x[4h+4], x[4h-5] in bits 5:0
  input  logic [1:0]  offset,        // integer offset, one step ahead of use
  input  logic [19:0] coefficients,  // |c[-1]| 19:17, c[0] 16:10, c[1] 9:3, |c[2]| 2:0
  input  logic [7:0]  gain,          // 64 is 1.0
  output logic [31:0] y              // lane j in bits 8j+7 to 8j
);

  // BROADCAST REGISTERS
  logic [1:0]  offset_in_use;
  logic [19:0] coefficients_in_use;
  logic [7:0]  gain_in_use;

  always_ff @(posedge clk) begin
    offset_in_use       <= offset;
    coefficients_in_use <= coefficients;
    gain_in_use         <= gain;
  end

  // c[-1] and c[2] are never positive in the phase table, so only their
  // magnitudes travel and their products are subtracted.
  logic signed [3:0] lead_magnitude;
  logic signed [7:0] center_coefficient;
  logic signed [7:0] lag_coefficient;
  logic signed [3:0] trail_magnitude;

  assign lead_magnitude     = $signed({1'b0, coefficients_in_use[19:17]});
  assign center_coefficient = $signed({1'b0, coefficients_in_use[16:10]});
  assign lag_coefficient    = $signed({1'b0, coefficients_in_use[9:3]});
  assign trail_magnitude    = $signed({1'b0, coefficients_in_use[2:0]});

  logic signed [8:0] gain_signed;

  assign gain_signed = $signed({1'b0, gain_in_use});

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [23:0]        segment;
    logic signed [5:0]  sample_lead;     // x[n-i+1]
    logic signed [5:0]  sample_center;   // x[n-i]
    logic signed [5:0]  sample_lag;      // x[n-i-1]
    logic signed [5:0]  sample_trail;    // x[n-i-2]
    logic signed [12:0] partial_early;
    logic signed [12:0] partial_late;
    logic signed [13:0] tap_sum;
    logic signed [8:0]  interpolated;
    logic signed [16:0] scaled;
    logic signed [9:0]  rounded;
    logic [7:0]         saturated;

    // WINDOW SELECT
    assign segment       = window[6 * (lane + 3 - int'(offset_in_use)) +: 24];
    assign sample_trail  = $signed(segment[5:0]);
    assign sample_lag    = $signed(segment[11:6]);
    assign sample_center = $signed(segment[17:12]);
    assign sample_lead   = $signed(segment[23:18]);

    // PRODUCTS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partial_early <= '0;
        partial_late  <= '0;
      end else begin
        partial_early <= center_coefficient * sample_center - lead_magnitude * sample_lead;
        partial_late  <= lag_coefficient * sample_lag - trail_magnitude * sample_trail;
      end
    end

    // SUM AND ROUNDING
    assign tap_sum = partial_early + partial_late + 14'sd8;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        interpolated <= '0;
      end else begin
        interpolated <= 9'(tap_sum >>> 4);
      end
    end

    // GAIN
    assign scaled  = gain_signed * interpolated + 17'sd64;
    assign rounded = 10'(scaled >>> 7);

    always_comb begin
      if (rounded > 10'sd127) begin
        saturated = 8'h7f;
      end else if (rounded < -10'sd128) begin
        saturated = 8'h80;
      end else begin
        saturated = rounded[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        y[8*lane +: 8] <= '0;
      end else begin
        y[8*lane +: 8] <= saturated;
      end
    end
  end

endmodule
