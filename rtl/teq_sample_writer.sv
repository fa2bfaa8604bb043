// Sample port, sector detection and packing of six samples a word per reader.
module teq_sample_writer #(
  parameter int DELAY_STAGES = 2      // equal to the core reset pipeline
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_next,         // rst_n one cycle ahead
  input  logic        scan_en,

  // SAMPLE PORT
  input  logic [23:0] smp_data,
  input  logic        smp_valid,

  // CONFIGURATION AND SLOTS
  input  logic        enable,
  input  logic [15:0] sector_len,
  input  logic [1:0]  slot_free,

  // SECTOR EVENTS
  output logic        fill_start,
  output logic        fill_slot,
  output logic        fill_done,
  output logic        fill_short,
  output logic        sector_dropped,
  output logic        sector_long,

  // STORE WRITES
  output logic        write_valid,
  output logic        write_slot,
  output logic [1:0]  write_macro,
  output logic [10:0] write_addr,
  output logic [35:0] write_data_a,
  output logic [35:0] write_data_b,
  output logic        busy,
  output logic        busy_next           // busy one cycle ahead
);

  // PORT REGISTERS AND DELAY
  // The samples pass through as many stages as the reset, so a sector that starts
  // at the first cycle after reset is taken whole.
  logic        valid_pipe [DELAY_STAGES+1];
  logic [23:0] data_pipe  [DELAY_STAGES+1];

  always_ff @(posedge clk) begin
    valid_pipe[0] <= smp_valid;
    for (int stage = 1; stage <= DELAY_STAGES; stage++) begin
      valid_pipe[stage] <= valid_pipe[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      data_pipe[0] <= smp_data;
    end
  end

  for (genvar stage = 1; stage <= DELAY_STAGES; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      if (valid_pipe[stage-1]) begin
        data_pipe[stage] <= data_pipe[stage-1];
      end
    end
  end

  logic        sample_valid;
  logic [23:0] sample_data;

  assign sample_valid = valid_pipe[DELAY_STAGES];
  assign sample_data  = data_pipe[DELAY_STAGES];

  // SECTOR DETECTION
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_FILL = 2'd1;
  localparam logic [1:0] MODE_SKIP = 2'd2;

  (* fsm_encoding = "none" *)
  logic [1:0]  mode;                  // not recoded, so that equivalence finds it by name
  logic        previous_valid;
  logic        long_armed;
  logic        run_start;
  logic        take;
  logic        last_cycle;
  logic        filling;
  logic [14:0] cycle_count;
  logic [14:1] last_count;            // sector_len/2 - 1 of this fill, above bit 0, which is 1
  logic        slot_held;

  logic [14:1] half_len;              // sector_len/2 above bit 0, which is 0
  logic [1:0]  unused_len_bits;

  assign half_len        = sector_len[15:2];
  assign unused_len_bits = sector_len[1:0];
  assign run_start       = sample_valid && !previous_valid;
  assign take            = run_start && enable && (slot_free != 2'b00);
  assign fill_start      = take;
  assign fill_slot       = take ? !slot_free[0] : slot_held;
  assign sector_dropped  = run_start && enable && (slot_free == 2'b00);
  assign filling         = mode == MODE_FILL && sample_valid;
  assign last_cycle      = filling && cycle_count == {last_count, 1'b1};
  assign fill_done       = last_cycle;
  assign fill_short      = mode == MODE_FILL && !sample_valid;
  assign sector_long     = mode == MODE_SKIP && long_armed && sample_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      mode           <= MODE_IDLE;
      long_armed     <= 1'b0;
    end else begin
      previous_valid <= sample_valid;
      if (run_start) begin
        mode       <= take ? MODE_FILL : MODE_SKIP;
        long_armed <= 1'b0;
      end else if (!sample_valid) begin
        mode       <= MODE_IDLE;
        long_armed <= 1'b0;
      end else if (last_cycle) begin
        mode       <= MODE_SKIP;
        long_armed <= 1'b1;
      end else if (sector_long) begin
        long_armed <= 1'b0;
      end
    end
  end

  // FILL CLOCK
  // The gate sits at the clock root and sees its clock well before the registers
  // that decide its enable, so the enable is a register of its own, set one cycle
  // ahead from the sample valid of the stage before. The gate stays open one
  // cycle after the last write.
  logic fill_clk;
  logic fill_active;
  logic fill_enable;
  logic fill_enable_next;

  assign fill_active      = take || mode == MODE_FILL || write_valid;
  assign fill_enable_next = !rst_n_next || fill_active || (valid_pipe[DELAY_STAGES-1] && !sample_valid);

  always_ff @(posedge clk) begin
    fill_enable <= fill_enable_next;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fill_enable || !fill_active);
    end
  end

  teq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (fill_enable),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  assign busy      = fill_enable;
  assign busy_next = fill_enable_next;

  // PACKING
  logic [1:0]  phase;
  logic [1:0]  word_phase;
  logic [23:0] pack_a;
  logic [23:0] pack_b;
  logic [35:0] word_a;
  logic [35:0] word_b;
  logic        write_word;
  logic        step;

  assign step       = take || filling;
  assign word_phase = take ? 2'd0 : phase;
  assign write_word = step && (word_phase == 2'd2 || last_cycle);

  always_comb begin
    case (word_phase)
      2'd0:    word_a = {24'd0, sample_data[11:0]};
      2'd1:    word_a = {12'd0, sample_data[11:0], pack_a[11:0]};
      default: word_a = {sample_data[11:0], pack_a};
    endcase
  end

  always_comb begin
    case (word_phase)
      2'd0:    word_b = {24'd0, sample_data[23:12]};
      2'd1:    word_b = {12'd0, sample_data[23:12], pack_b[11:0]};
      default: word_b = {sample_data[23:12], pack_b};
    endcase
  end

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (take) begin
      phase <= 2'd1;
    end else if (filling) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  always_ff @(posedge fill_clk) begin
    if (step) begin
      pack_a <= word_a[23:0];
      pack_b <= word_b[23:0];
    end
  end

  always_ff @(posedge fill_clk) begin
    if (take) begin
      cycle_count <= 15'd1;
      last_count  <= half_len - 14'd1;
      slot_held   <= !slot_free[0];
    end else if (filling) begin
      cycle_count <= cycle_count + 15'd1;
    end
  end

  // WORD WRITES
  logic [1:0]  next_macro;
  logic [10:0] next_addr;

  always_ff @(posedge fill_clk) begin
    if (take) begin
      next_macro <= 2'd0;
      next_addr  <= 11'd0;
    end else if (write_word) begin
      next_addr <= next_addr + 11'd1;
      if (next_addr == 11'd2047) begin
        next_macro <= next_macro + 2'd1;
      end
    end
  end

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_word;
    end
  end

  always_ff @(posedge fill_clk) begin
    if (write_word) begin
      write_slot   <= slot_held;
      write_macro  <= next_macro;
      write_addr   <= next_addr;
      write_data_a <= word_a;
      write_data_b <= word_b;
    end
  end

endmodule
