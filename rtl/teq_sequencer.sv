// Slot states, per-slot settings, pass sequencing, watchdog, events and counters.
module teq_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,          // AXI-domain reset, read directly

  // CONFIGURATION
  input  logic [15:0] sector_len,
  input  logic [2:0]  passes,
  input  logic        adapt_taps,
  input  logic        adapt_gain,
  input  logic        adapt_skew,
  input  logic [19:0] llr_watchdog,

  // COMMAND TOGGLES
  input  logic        event_clear_toggle,
  input  logic [5:0]  event_clear_mask,
  input  logic        reload_toggle,
  input  logic [4:0]  count_clear_toggle,

  // SAMPLE WRITER
  input  logic        fill_start,
  input  logic        fill_slot,
  input  logic        fill_done,
  input  logic        fill_short,
  input  logic        sector_dropped,
  input  logic        sector_long,
  output logic [1:0]  slot_free,

  // PASS
  output logic        pass_issue,         // pass_start one cycle ahead
  output logic        pass_start,         // one cycle, the pass fields below are valid from here
  output logic        pass_slot,
  output logic [15:0] pass_len,
  output logic [1:0]  pass_number,
  output logic        pass_final,
  output logic [3:0]  pass_sector,
  output logic        pass_reload,
  output logic        pass_interlock,     // pass 1 or later reads the previous pass's LLRs
  output logic        adapt_taps_pass,
  output logic        adapt_gain_pass,
  output logic        adapt_skew_pass,
  input  logic        pass_done,          // the pass has drained
  input  logic        llr_wait,           // the pipeline waits on the LLR interlock
  input  logic        earlier_held,       // a beat of an earlier pass waits at the output
  output logic        pass_abort,

  // EVENT SOURCES
  input  logic        sector_sent,        // last beat of a last pass taken
  input  logic [1:0]  parity_sample,      // reader A, reader B
  input  logic        parity_llr,

  // STATUS
  output logic [5:0]  status,
  output logic [5:0]  events,
  output logic [15:0] count_done,
  output logic [15:0] count_dropped,
  output logic [15:0] count_short,
  output logic [15:0] count_timeout,
  output logic [15:0] count_parity
);

  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_FILLING   = 2'd1;
  localparam logic [1:0] SLOT_FULL      = 2'd2;
  localparam logic [1:0] SLOT_ITERATING = 2'd3;

  // COMMAND COPIES
  // The copies follow the toggles without acting while either domain is in reset.
  logic       event_clear_copy;
  logic       reload_copy;
  logic [4:0] count_clear_copy;
  logic       both_running;
  logic       event_clear;
  logic       reload_request;
  logic [4:0] count_clear;

  assign both_running   = rst_n & axi_rst_n;
  assign event_clear    = both_running & (event_clear_copy != event_clear_toggle);
  assign reload_request = both_running & (reload_copy != reload_toggle);
  assign count_clear    = {5{both_running}} & (count_clear_copy ^ count_clear_toggle);

  always_ff @(posedge clk) begin
    event_clear_copy <= event_clear_toggle;
    reload_copy      <= reload_toggle;
    count_clear_copy <= count_clear_toggle;
  end

  // SLOT STATE
  logic [1:0] slot_state [2];
  logic       older_slot;              // the slot that became full first
  logic       reload_pending;
  logic       issue;
  logic       issue_slot;
  logic       issue_next_pass;
  logic       continue_pending;
  logic       pass_busy;
  logic       pass_aborted;
  logic       sector_ends;

  assign slot_free[0] = slot_state[0] == SLOT_FREE;
  assign slot_free[1] = slot_state[1] == SLOT_FREE;

  assign sector_ends = pass_done && (pass_aborted || pass_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
      older_slot    <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fill_start && fill_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FILLING;
        end else if (fill_short && fill_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end else if (fill_done && fill_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FULL;
        end else if (issue && !issue_next_pass && issue_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_ITERATING;
        end else if (sector_ends && pass_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
      if (fill_done) begin
        older_slot <= (slot_state[~fill_slot] == SLOT_FULL) ? ~fill_slot : fill_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending <= 1'b0;
    end else if (fill_start || reload_request) begin
      reload_pending <= reload_request | (reload_pending & ~fill_start);
    end
  end

  // SETTING COPIES
  logic [15:0] copy_len     [2];
  logic [2:0]  copy_passes  [2];
  logic [2:0]  copy_adapt   [2];
  logic        copy_reload  [2];
  logic [3:0]  copy_sector  [2];
  logic [3:0]  sector_count;           // number of the next sector start

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fill_start && fill_slot == 1'(slot)) begin
        copy_len[slot]    <= sector_len;
        copy_passes[slot] <= passes;
        copy_adapt[slot]  <= {adapt_skew, adapt_gain, adapt_taps};
        copy_reload[slot] <= reload_pending;
        copy_sector[slot] <= sector_count;
      end
    end
  end

  // START NUMBERS
  // Dropped starts count too, and a short sector has taken its number at its start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_count <= '0;
    end else if (fill_start || sector_dropped) begin
      sector_count <= sector_count + 4'd1;
    end
  end

  // PASS ISSUE
  // A pass is issued only after the previous one has drained, so the loop sees at
  // least its drain and prefetch bubbles between the two.
  logic       full_older;
  logic       full_other;
  logic [1:0] next_number;

  assign full_older = slot_state[older_slot] == SLOT_FULL;
  assign full_other = slot_state[~older_slot] == SLOT_FULL;

  assign issue_next_pass = continue_pending;
  assign issue           = !pass_busy && (continue_pending || full_older || full_other);
  assign pass_issue      = issue;
  assign issue_slot      = continue_pending ? pass_slot : (full_older ? older_slot : ~older_slot);
  assign next_number     = continue_pending ? pass_number + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start       <= 1'b0;
      pass_busy        <= 1'b0;
      continue_pending <= 1'b0;
    end else begin
      pass_start <= issue;
      if (issue) begin
        pass_busy        <= 1'b1;
        continue_pending <= 1'b0;
      end else if (pass_done) begin
        pass_busy        <= 1'b0;
        continue_pending <= !pass_aborted && !pass_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_slot       <= 1'b0;
      pass_len        <= 16'd4;
      pass_number     <= '0;
      pass_final      <= 1'b0;
      pass_sector     <= '0;
      pass_reload     <= 1'b0;
      pass_interlock  <= 1'b0;
      adapt_taps_pass <= 1'b0;
      adapt_gain_pass <= 1'b0;
      adapt_skew_pass <= 1'b0;
    end else if (issue) begin
      pass_slot       <= issue_slot;
      pass_len        <= copy_len[issue_slot];
      pass_number     <= next_number;
      pass_final      <= {1'b0, next_number} == copy_passes[issue_slot] - 3'd1;
      pass_sector     <= copy_sector[issue_slot];
      pass_reload     <= copy_reload[issue_slot] && !continue_pending;
      pass_interlock  <= continue_pending;
      adapt_taps_pass <= copy_adapt[issue_slot][0] && continue_pending;
      adapt_gain_pass <= copy_adapt[issue_slot][1] && continue_pending;
      adapt_skew_pass <= copy_adapt[issue_slot][2] && continue_pending;
    end
  end

  // LLR WATCHDOG
  // The decoder owes no LLRs for beats that it has not taken, so the count holds
  // while a beat of an earlier pass waits at the output.
  logic [19:0] wait_count;
  logic        timeout;

  assign timeout = pass_busy && !pass_aborted && llr_wait && !earlier_held && wait_count == llr_watchdog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!llr_wait || !pass_busy || pass_aborted) begin
      wait_count <= '0;
    end else if (!timeout && !earlier_held) begin
      wait_count <= wait_count + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_abort   <= 1'b0;
      pass_aborted <= 1'b0;
    end else begin
      pass_abort <= timeout;
      if (issue) begin
        pass_aborted <= 1'b0;
      end else if (timeout) begin
        pass_aborted <= 1'b1;
      end
    end
  end

  // EVENTS
  logic [5:0] event_set;
  logic [1:0] parity_words;

  assign parity_words = 2'(parity_sample[0]) + 2'(parity_sample[1]) + 2'(parity_llr);

  assign event_set = {sector_long, parity_words != 2'd0, timeout, fill_short, sector_dropped, sector_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (event_clear || event_set != 6'd0) begin
      events <= (events & ~({6{event_clear}} & event_clear_mask)) | event_set;
    end
  end

  // COUNTERS
  function automatic logic [15:0] count_next(input logic [15:0] count,
                                             input logic        clear,
                                             input logic [1:0]  increment);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : {1'b0, count}) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_done <= '0;
    end else if (count_clear[0] || sector_sent) begin
      count_done <= count_next(count_done, count_clear[0], {1'b0, sector_sent});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_dropped <= '0;
    end else if (count_clear[1] || sector_dropped) begin
      count_dropped <= count_next(count_dropped, count_clear[1], {1'b0, sector_dropped});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_short <= '0;
    end else if (count_clear[2] || fill_short) begin
      count_short <= count_next(count_short, count_clear[2], {1'b0, fill_short});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_timeout <= '0;
    end else if (count_clear[3] || timeout) begin
      count_timeout <= count_next(count_timeout, count_clear[3], {1'b0, timeout});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_parity <= '0;
    end else if (count_clear[4] || parity_words != 2'd0) begin
      count_parity <= count_next(count_parity, count_clear[4], parity_words);
    end
  end

  assign status = {reload_pending, pass_busy, slot_state[1], slot_state[0]};

endmodule
