// Pass steps, sample reads, return buffers and the window of each group.
module teq_sample_reader #(
  parameter int PREFETCH_STEPS = 6,   // bubbles from pass start to group 0
  parameter int DRAIN_STEPS    = 12   // bubbles after the last group
) (
  input  logic        clk,                // store clock, gated
  input  logic        pipe_clk,
  input  logic        rst_n,
  input  logic        advance,            // this edge is a pipeline step

  // PASS
  input  logic        pass_start,
  input  logic        pass_slot,
  input  logic [15:0] pass_len,
  input  logic        pass_reload,
  output logic        pass_done,
  output logic        active,
  output logic        group_now,          // a step now enters a group
  output logic        group_next,         // the step after it enters a group

  // STORE
  output logic        read_valid,
  output logic        read_slot,
  output logic [1:0]  read_macro,
  output logic [10:0] read_addr,
  input  logic        return_valid,
  input  logic [35:0] return_data_a,
  input  logic [35:0] return_data_b,

  // LOOP
  output logic        grp_valid,
  output logic        grp_last,
  output logic [59:0] win_a,              // x[4h-5] in bits 5:0 up to x[4h+4]
  output logic [59:0] win_b,
  output logic        reload
);

  localparam logic [1:0] PHASE_IDLE     = 2'd0;
  localparam logic [1:0] PHASE_PREFETCH = 2'd1;
  localparam logic [1:0] PHASE_GROUPS   = 2'd2;
  localparam logic [1:0] PHASE_DRAIN    = 2'd3;

  // PASS STEPS
  logic [1:0]  phase;
  logic [3:0]  bubble_count;
  logic [13:0] group_index;
  logic [13:0] last_group;
  logic        in_pass;
  logic        group_step;
  logic        first_group;
  logic        final_group;

  assign last_group  = pass_len[15:2] - 14'd1;
  assign in_pass     = phase == PHASE_PREFETCH || phase == PHASE_GROUPS;
  assign group_step  = phase == PHASE_GROUPS;
  assign first_group = group_index == 14'd0;
  assign final_group = group_index == last_group;

  assign active     = phase != PHASE_IDLE;
  assign group_now  = group_step;
  assign group_next = (phase == PHASE_PREFETCH && bubble_count == 4'd0) || (group_step && !final_group);
  assign pass_done  = advance && phase == PHASE_DRAIN && bubble_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (pass_start) begin
      phase <= PHASE_PREFETCH;
    end else if (advance) begin
      case (phase)
        PHASE_PREFETCH: if (bubble_count == 4'd0) phase <= PHASE_GROUPS;
        PHASE_GROUPS:   if (final_group) phase <= PHASE_DRAIN;
        PHASE_DRAIN:    if (bubble_count == 4'd0) phase <= PHASE_IDLE;
        default:        phase <= PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      bubble_count <= 4'(PREFETCH_STEPS - 1);
    end else if (advance && active) begin
      if (group_step) begin
        bubble_count <= 4'(DRAIN_STEPS - 1);
      end else if (bubble_count != 4'd0) begin
        bubble_count <= bubble_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      group_index <= '0;
    end else if (advance && group_step) begin
      group_index <= group_index + 14'd1;
    end
  end

  // READS
  // A read leaves only on a step and its word is caught in the return buffer on
  // this clock, so a stall never loses or repeats a word. At most two words are
  // owed to the buffer, counting those in flight.
  logic [15:0] read_base;              // first sample of the next word to read
  logic [15:0] pull_base;              // first sample of the next word to pull
  logic [1:0]  owed;
  logic        issue;
  logic        pull;
  logic        pull_real;
  logic        pull_zero;
  logic [3:0]  queue_count;
  logic [2:0]  consume;
  logic        room;
  logic [1:0]  buffer_count;
  logic        read_more;              // read_base < pass_len
  logic        pull_more;              // pull_base < pass_len

  // The end-of-sector compares are registered one word ahead, because the
  // read request fans out to every macro's address register in the same cycle.
  assign pull_zero = !pull_more;
  assign consume   = group_step ? (first_group ? 3'd5 : 3'd4) : 3'd0;
  assign room      = 5'(queue_count) + 5'd6 <= 5'd12 + 5'(consume);
  assign pull      = in_pass && room && (pull_zero || buffer_count != 2'd0);
  assign pull_real = pull && !pull_zero;
  assign issue     = in_pass && read_more && (owed < 2'd2 || pull_real);

  assign read_valid = advance && issue;
  assign read_slot  = pass_slot;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_macro <= 2'd0;
      read_addr  <= 11'd0;
      read_base  <= 16'd0;
      read_more  <= 1'b1;
    end else if (advance && issue) begin
      read_addr <= read_addr + 11'd1;
      read_base <= read_base + 16'd6;
      read_more <= read_base + 16'd6 < pass_len;
      if (read_addr == 11'd2047) begin
        read_macro <= read_macro + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      owed        <= 2'd0;
      pull_base   <= 16'd0;
      pull_more   <= 1'b1;
      queue_count <= 4'd0;
    end else if (advance && in_pass) begin
      owed        <= owed + 2'(issue) - 2'(pull_real);
      pull_base   <= pull ? pull_base + 16'd6 : pull_base;
      pull_more   <= pull ? pull_base + 16'd6 < pass_len : pull_more;
      queue_count <= queue_count + (pull ? 4'd6 : 4'd0) - 4'(consume);
    end
  end

  // RETURN BUFFERS
  logic [35:0] buffer_a [2];
  logic [35:0] buffer_b [2];
  logic        buffer_write;
  logic        buffer_read;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (return_valid) begin
        buffer_write <= ~buffer_write;
      end
      if (advance && pull_real) begin
        buffer_read <= ~buffer_read;
      end
      buffer_count <= buffer_count + 2'(return_valid) - 2'(advance && pull_real);
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      buffer_a[buffer_write] <= return_data_a;
      buffer_b[buffer_write] <= return_data_b;
    end
  end

  // SAMPLE QUEUE
  // The queue holds up to 12 samples, oldest in the low bits. A pulled word joins
  // above the valid samples, and a group takes its samples from the bottom.
  logic [71:0]  queue_a;
  logic [71:0]  queue_b;
  logic [71:0]  queue_mask;
  logic [35:0]  pulled_a;
  logic [35:0]  pulled_b;
  logic [107:0] joined_a;
  logic [107:0] joined_b;
  logic [71:0]  left_a;
  logic [71:0]  left_b;
  logic [59:0]  window_a;
  logic [59:0]  window_b;

  always_comb begin
    for (int sample = 0; sample < 12; sample++) begin
      queue_mask[6*sample +: 6] = (4'(sample) < queue_count) ? 6'h3F : 6'h00;
    end
  end

  assign pulled_a = (pull_real) ? buffer_a[buffer_read] : 36'd0;
  assign pulled_b = (pull_real) ? buffer_b[buffer_read] : 36'd0;
  assign joined_a = {36'd0, queue_a & queue_mask} | ({72'd0, pulled_a} << (6 * queue_count));
  assign joined_b = {36'd0, queue_b & queue_mask} | ({72'd0, pulled_b} << (6 * queue_count));
  assign left_a   = 72'(joined_a >> (6 * consume));
  assign left_b   = 72'(joined_b >> (6 * consume));

  always_comb begin
    if (first_group) begin
      window_a = {joined_a[29:0], win_a[59:30]};
      window_b = {joined_b[29:0], win_b[59:30]};
    end else begin
      window_a = {joined_a[23:0], win_a[59:24]};
      window_b = {joined_b[23:0], win_b[59:24]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (in_pass) begin
      queue_a <= left_a;
      queue_b <= left_b;
    end
  end

  // GROUP OUTPUTS
  // Bubble steps carry an all-zero window, so the drain clears the loop history.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_last  <= 1'b0;
      reload    <= 1'b0;
      win_a     <= '0;
      win_b     <= '0;
    end else begin
      grp_valid <= group_step;
      grp_last  <= group_step && final_group;
      reload    <= phase == PHASE_PREFETCH && bubble_count == 4'(PREFETCH_STEPS - 1) && pass_reload;
      win_a     <= group_step ? window_a : 60'd0;
      win_b     <= group_step ? window_b : 60'd0;
    end
  end

endmodule
