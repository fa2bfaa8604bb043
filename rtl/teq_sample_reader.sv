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
  logic [1:0]  phase_next;
  logic [3:0]  bubble_count;
  logic [13:0] group_index;
  logic [13:0] group_index_next;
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

  always_comb begin
    phase_next = phase;
    if (pass_start) begin
      phase_next = PHASE_PREFETCH;
    end else if (advance) begin
      case (phase)
        PHASE_PREFETCH: if (bubble_count == 4'd0) phase_next = PHASE_GROUPS;
        PHASE_GROUPS:   if (final_group) phase_next = PHASE_DRAIN;
        PHASE_DRAIN:    if (bubble_count == 4'd0) phase_next = PHASE_IDLE;
        default:        phase_next = PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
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

  always_comb begin
    group_index_next = group_index;
    if (pass_start) begin
      group_index_next = '0;
    end else if (advance && group_step) begin
      group_index_next = group_index + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= group_index_next;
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
  logic [3:0]  queue_count_next;
  logic [2:0]  consume;
  logic        room;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        read_more;              // read_base < pass_len
  logic        pull_more;              // pull_base < pass_len
  logic        pull_more_next;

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

  always_comb begin
    pull_more_next   = pull_more;
    queue_count_next = queue_count;
    if (pass_start) begin
      pull_more_next   = 1'b1;
      queue_count_next = 4'd0;
    end else if (advance && in_pass) begin
      pull_more_next   = pull ? pull_base + 16'd6 < pass_len : pull_more;
      queue_count_next = queue_count + (pull ? 4'd6 : 4'd0) - 4'(consume);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      owed      <= 2'd0;
      pull_base <= 16'd0;
    end else if (advance && in_pass) begin
      owed      <= owed + 2'(issue) - 2'(pull_real);
      pull_base <= pull ? pull_base + 16'd6 : pull_base;
    end
    pull_more   <= pull_more_next;
    queue_count <= queue_count_next;
  end

  // RETURN BUFFERS
  logic [35:0] buffer_a [2];
  logic [35:0] buffer_b [2];
  logic        buffer_write;
  logic        buffer_read;

  assign buffer_count_next = pass_start ? 2'd0 : buffer_count + 2'(return_valid) - 2'(advance && pull_real);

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
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      buffer_a[buffer_write] <= return_data_a;
      buffer_b[buffer_write] <= return_data_b;
    end
  end

  // GROUP SELECTS
  // The step, first-group and pull decodes select every bit of both queues and
  // windows, so they are registered from the next state, one copy per reader and
  // three samples (18 loads at most). The copies are kept, or synthesis merges them.
  logic       step_next;
  logic       first_next;
  logic [2:0] consume_next;
  logic       pull_real_next;
  logic [7:0] queue_hold;              // bit 4r+g: reader r, samples 3g to 3g+2
  logic [7:0] queue_first;
  logic [7:0] queue_later;
  logic [7:0] window_first;
  logic [7:0] window_later;
  logic [3:0] pull_word;               // bit 2r+g: reader r, pulled samples 3g to 3g+2

  assign step_next      = phase_next == PHASE_GROUPS;
  assign first_next     = group_index_next == 14'd0;
  assign consume_next   = step_next ? (first_next ? 3'd5 : 3'd4) : 3'd0;
  assign pull_real_next = (phase_next == PHASE_PREFETCH || step_next) && pull_more_next && buffer_count_next != 2'd0 &&
                          5'(queue_count_next) + 5'd6 <= 5'd12 + 5'(consume_next);

  for (genvar copy = 0; copy < 8; copy++) begin : g_select
    logic hold;
    logic take_first;
    logic take_later;
    logic fill_first;
    logic fill_later;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold       <= 1'b1;
        take_first <= 1'b0;
        take_later <= 1'b0;
        fill_first <= 1'b0;
        fill_later <= 1'b0;
      end else begin
        hold       <= !step_next;
        take_first <= step_next && first_next;
        take_later <= step_next && !first_next;
        fill_first <= step_next && first_next;
        fill_later <= step_next && !first_next;
      end
    end

    assign queue_hold[copy]   = hold;
    assign queue_first[copy]  = take_first;
    assign queue_later[copy]  = take_later;
    assign window_first[copy] = fill_first;
    assign window_later[copy] = fill_later;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_pull
    logic take_word;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_word <= 1'b0;
      end else begin
        take_word <= pull_real_next;
      end
    end

    assign pull_word[copy] = take_word;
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
  logic [59:0]  first_window_a;
  logic [59:0]  first_window_b;
  logic [59:0]  later_window_a;
  logic [59:0]  later_window_b;
  logic [59:0]  window_a;
  logic [59:0]  window_b;

  always_comb begin
    for (int sample = 0; sample < 12; sample++) begin
      queue_mask[6*sample +: 6] = (4'(sample) < queue_count) ? 6'h3F : 6'h00;
    end
  end

  always_comb begin
    for (int sample = 0; sample < 6; sample++) begin
      pulled_a[6*sample +: 6] = {6{pull_word[sample/3]}} & buffer_a[buffer_read][6*sample +: 6];
      pulled_b[6*sample +: 6] = {6{pull_word[2+sample/3]}} & buffer_b[buffer_read][6*sample +: 6];
    end
  end

  assign joined_a = {36'd0, queue_a & queue_mask} | ({72'd0, pulled_a} << (6 * queue_count));
  assign joined_b = {36'd0, queue_b & queue_mask} | ({72'd0, pulled_b} << (6 * queue_count));

  // shift by consume, one select copy per three samples
  always_comb begin
    for (int sample = 0; sample < 12; sample++) begin
      left_a[6*sample +: 6] = ({6{queue_hold[sample/3]}} & joined_a[6*sample +: 6]) |
                              ({6{queue_later[sample/3]}} & joined_a[6*(sample+4) +: 6]) |
                              ({6{queue_first[sample/3]}} & joined_a[6*(sample+5) +: 6]);
      left_b[6*sample +: 6] = ({6{queue_hold[4+sample/3]}} & joined_b[6*sample +: 6]) |
                              ({6{queue_later[4+sample/3]}} & joined_b[6*(sample+4) +: 6]) |
                              ({6{queue_first[4+sample/3]}} & joined_b[6*(sample+5) +: 6]);
    end
  end

  assign first_window_a = {joined_a[29:0], win_a[59:30]};
  assign first_window_b = {joined_b[29:0], win_b[59:30]};
  assign later_window_a = {joined_a[23:0], win_a[59:24]};
  assign later_window_b = {joined_b[23:0], win_b[59:24]};

  always_comb begin
    for (int sample = 0; sample < 10; sample++) begin
      window_a[6*sample +: 6] = ({6{window_first[sample/3]}} & first_window_a[6*sample +: 6]) |
                                ({6{window_later[sample/3]}} & later_window_a[6*sample +: 6]);
      window_b[6*sample +: 6] = ({6{window_first[4+sample/3]}} & first_window_b[6*sample +: 6]) |
                                ({6{window_later[4+sample/3]}} & later_window_b[6*sample +: 6]);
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
      win_a     <= window_a;
      win_b     <= window_b;
    end
  end

endmodule
