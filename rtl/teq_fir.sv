// Two-input FIR over both readers, four lanes, with the per-reader results that LMS needs.
module teq_fir #(
  parameter int NUM_TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  grp_valid,
  input  logic                  grp_last,
  input  logic [31:0]           y_a,           // lane j in bits 8j+7 to 8j
  input  logic [31:0]           y_b,
  input  logic [8*NUM_TAPS-1:0] taps_a,        // tap k in bits 8k+7 to 8k
  input  logic [8*NUM_TAPS-1:0] taps_b,
  output logic                  eq_out_valid,
  output logic [31:0]           eq_out_data,   // lane j in bits 8j+7 to 8j
  output logic                  eq_out_last,
  output logic [23:0]           q_a,           // lanes 3, 1, 0 from bit 23 down
  output logic [23:0]           q_b,
  output logic [8*NUM_TAPS-1:0] regressor_a,   // y_A[4h-k] in bits 8k+7 to 8k
  output logic [8*NUM_TAPS-1:0] regressor_b
);

  // Position p of a delay line holds the sample p places older than lane 3 of
  // the newest group. The line runs on past the FIR span so that the tap
  // regressor of a group reaches LMS three steps later.
  localparam int LINE_LENGTH = 15 + NUM_TAPS;
  localparam int REGRESSOR_BASE = 15;
  localparam int GROUPS = (NUM_TAPS + 2) / 3;

  logic signed [7:0] line_a [LINE_LENGTH];
  logic signed [7:0] line_b [LINE_LENGTH];

  // VALID AND LAST
  logic [3:0] valid_delay;
  logic [3:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay  <= '0;
      last_delay   <= '0;
      eq_out_valid <= 1'b0;
      eq_out_last  <= 1'b0;
    end else begin
      valid_delay  <= {valid_delay[2:0], grp_valid};
      last_delay   <= {last_delay[2:0], grp_last};
      eq_out_valid <= valid_delay[3];
      eq_out_last  <= last_delay[3];
    end
  end

  // DELAY LINES
  logic [LINE_LENGTH-1:4][7:0] history_a;
  logic [LINE_LENGTH-1:4][7:0] history_b;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      line_a[position] = $signed(y_a[8*(3-position) +: 8]);
      line_b[position] = $signed(y_b[8*(3-position) +: 8]);
    end
    for (int position = 4; position < LINE_LENGTH; position++) begin
      line_a[position] = $signed(history_a[position]);
      line_b[position] = $signed(history_b[position]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_a <= '0;
      history_b <= '0;
    end else begin
      for (int position = 4; position < LINE_LENGTH; position++) begin
        history_a[position] <= line_a[position-4];
        history_b[position] <= line_b[position-4];
      end
    end
  end

  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_tap
    assign regressor_a[8*tap +: 8] = line_a[REGRESSOR_BASE + tap];
    assign regressor_b[8*tap +: 8] = line_b[REGRESSOR_BASE + tap];
  end

  // BROADCAST REGISTERS
  // The taps are recoded to radix-4 Booth digits on their way in, so only row
  // selection is left in the product stage.
  logic [12*NUM_TAPS-1:0] digits_a;  // digit i of tap k in bits 12k+3i+2 to 12k+3i
  logic [12*NUM_TAPS-1:0] digits_b;

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      digits_a[12*tap +: 12] <= booth_digits(taps_a[8*tap +: 8]);
      digits_b[12*tap +: 12] <= booth_digits(taps_b[8*tap +: 8]);
    end
  end

  // TAP PRODUCTS AND FIRST TREE LEVELS
  // Rows of three taps per reader are summed to one register, which cuts the
  // tree in the middle.
  logic signed [16:0] group_sum_a [4][GROUPS];
  logic signed [16:0] group_sum_b [4][GROUPS];
  logic signed [16:0] group_next_a [4][GROUPS];
  logic signed [16:0] group_next_b [4][GROUPS];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_next_a[lane][group] = '0;
        group_next_b[lane][group] = '0;
      end
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        for (int digit = 0; digit < 4; digit++) begin
          group_next_a[lane][tap/3] += booth_row(line_a[3 - lane + tap], digits_a[12*tap + 3*digit +: 3], digit);
          group_next_b[lane][tap/3] += booth_row(line_b[3 - lane + tap], digits_b[12*tap + 3*digit +: 3], digit);
          group_next_a[lane][tap/3] += 17'(digits_a[12*tap + 3*digit + 2]) << (2 * digit);
          group_next_b[lane][tap/3] += 17'(digits_b[12*tap + 3*digit + 2]) << (2 * digit);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_sum_a[lane][group] <= '0;
          group_sum_b[lane][group] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_sum_a[lane][group] <= group_next_a[lane][group];
          group_sum_b[lane][group] <= group_next_b[lane][group];
        end
      end
    end
  end

  // TREE END, ROUNDING AND SATURATION
  logic signed [18:0] reader_sum_a [4];
  logic signed [18:0] reader_sum_b [4];
  logic [7:0]         equalized [4];
  logic [7:0]         partial_a [4];
  logic [7:0]         partial_b [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      reader_sum_a[lane] = '0;
      reader_sum_b[lane] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        reader_sum_a[lane] += 19'(group_sum_a[lane][group]);
        reader_sum_b[lane] += 19'(group_sum_b[lane][group]);
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [19:0] both_rounded;
    logic signed [19:0] a_rounded;
    logic signed [19:0] b_rounded;

    assign both_rounded = 20'(reader_sum_a[lane]) + 20'(reader_sum_b[lane]) + 20'sd32;
    assign a_rounded    = 20'(reader_sum_a[lane]) + 20'sd32;
    assign b_rounded    = 20'(reader_sum_b[lane]) + 20'sd32;

    assign equalized[lane] = saturate(14'(both_rounded >>> 6));
    assign partial_a[lane] = saturate(14'(a_rounded >>> 6));
    assign partial_b[lane] = saturate(14'(b_rounded >>> 6));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_out_data <= '0;
      q_a         <= '0;
      q_b         <= '0;
    end else begin
      eq_out_data <= {equalized[3], equalized[2], equalized[1], equalized[0]};
      q_a         <= {partial_a[3], partial_a[1], partial_a[0]};
      q_b         <= {partial_b[3], partial_b[1], partial_b[0]};
    end
  end

  // Each digit is three bits: negative, two, one.
  function automatic logic [11:0] booth_digits(input logic [7:0] tap);
    logic [8:0] extended;
    extended = {tap, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      booth_digits[3*digit]     = extended[2*digit+1] ^ extended[2*digit];
      booth_digits[3*digit + 1] = (extended[2*digit+2] ^ extended[2*digit+1]) & ~(extended[2*digit+1] ^ extended[2*digit]);
      booth_digits[3*digit + 2] = extended[2*digit+2];
    end
  endfunction

  // A negative row is the inverted magnitude, and its one in the lowest bit
  // is added as a separate term of the tree.
  function automatic logic signed [16:0] booth_row(
    input logic signed [7:0] sample,
    input logic [2:0]        digit,      // negative, two, one
    input int                position
  );
    logic signed [9:0] magnitude;
    logic signed [9:0] selected;
    if (digit[1]) begin
      magnitude = 10'(sample) <<< 1;
    end else if (digit[0]) begin
      magnitude = 10'(sample);
    end else begin
      magnitude = '0;
    end
    selected = magnitude ^ $signed({10{digit[2]}});
    return 17'(selected) <<< (2 * position);
  endfunction

  function automatic logic [7:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'h7f;
    end
    if (value < -14'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

endmodule
