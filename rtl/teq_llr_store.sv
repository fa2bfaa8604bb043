// LLR return, the two LLR macros, read-ahead for the reference and the interlock.
module teq_llr_store (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        rst_n,
  input  logic        rst_n_next,         // rst_n one cycle ahead
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        parity_invert,

  // LLR PORT
  input  logic [15:0] llr_data,
  input  logic        llr_valid,
  output logic        llr_ready,

  // PASS
  input  logic        pass_issue,         // pass_start one cycle ahead
  input  logic        pass_active,        // the sample reader is in a pass
  input  logic        pass_start,
  input  logic [15:0] pass_len,
  input  logic        pass_final,
  input  logic        pass_interlock,
  input  logic        pass_abort,
  input  logic        pass_done,
  input  logic        advance,
  input  logic        group_now,
  input  logic        group_next,
  output logic        llr_block,          // the next step would enter a group without its LLRs

  // LOOP
  output logic [11:0] ref_llr,            // llr_prev[4h-2] in 3:0, [4h-1] in 7:4, [4h] in 11:8
  output logic        ref_valid,          // the group entered with its LLRs
  output logic        parity_error
);

  // STORE CLOCK
  // The gate sits at the clock root, so its enable is a register set one cycle
  // ahead. A pass that is running keeps it open, since pass_done is decided
  // only in its own cycle.
  logic store_clk;
  logic store_active;
  logic store_enable;

  teq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (store_enable),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  // PORT REGISTERS
  logic        beat_valid;
  logic        ready_seen;
  logic [15:0] beat_data;
  logic        beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      beat_valid <= llr_valid;
      ready_seen <= llr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid) begin
      beat_data <= llr_data;
    end
  end

  assign beat = beat_valid & ready_seen;

  // STREAMS
  // Every pass with eq_final low owes one stream of LLR beats. At most two are owed
  // at once, the one the running pass reads and the running pass's own.
  logic [1:0]  streams_owed;
  logic [1:0]  streams_unwritten;
  logic [13:0] stream_beats;
  logic [13:0] beats_left;
  logic [3:0]  position;               // next LLR within the word being built
  logic [11:0] stream_word;
  logic [35:0] assembly;
  logic        owe_new;
  logic        take_beat;
  logic        last_beat;

  // DISCARDS
  // An aborted pass leaves the beats still owed for its sector, which arrive ahead
  // of every later stream. They are counted here and dropped as they come.
  logic [15:0] discard_count;
  logic [15:0] beats_owed;
  logic [16:0] discard_sum;
  logic        discard_beat;

  assign discard_beat = beat && discard_count != 16'd0;
  assign beats_owed   = ((streams_owed != 2'd0) ? 16'(beats_left) : 16'd0) +
                        ((streams_owed == 2'd2) ? 16'(stream_beats) : 16'd0);
  assign discard_sum  = 17'(discard_count) + 17'(beats_owed) - 17'(discard_beat) - 17'(take_beat);

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (pass_abort) begin
      discard_count <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
    end else if (discard_beat) begin
      discard_count <= discard_count - 16'd1;
    end
  end

  assign owe_new   = pass_start && !pass_final;
  assign take_beat = beat && discard_count == 16'd0 && streams_owed != 2'd0;
  assign last_beat = take_beat && beats_left == 14'd1;

  // WORD ASSEMBLY
  // A beat completes at most one word, except the last beat of a stream, which can
  // also leave the padded last word, so two words are pushed then.
  logic [71:0] placed;                 // assembly with the beat's four LLRs placed
  logic [4:0]  filled;                 // LLRs in placed
  logic        word_full;
  logic        push;
  logic        push_second;

  assign placed      = {36'd0, assembly} | ({56'd0, beat_data} << (4 * position));
  assign filled      = 5'(position) + 5'd4;
  assign word_full   = filled >= 5'd9;
  assign push        = take_beat && (word_full || last_beat);
  assign push_second = last_beat && filled > 5'd9;

  always_ff @(posedge store_clk) begin
    if (!rst_n || pass_abort) begin
      streams_owed <= 2'd0;
      position     <= 4'd0;
      stream_word  <= 12'd0;
      assembly     <= 36'd0;
    end else begin
      streams_owed <= streams_owed + 2'(owe_new) - 2'(last_beat);
      if (last_beat) begin
        position    <= 4'd0;
        stream_word <= 12'd0;
        assembly    <= 36'd0;
      end else if (take_beat && word_full) begin
        position    <= 4'(filled - 5'd9);
        stream_word <= stream_word + 12'd1;
        assembly    <= placed[71:36];
      end else if (take_beat) begin
        position <= 4'(filled);
        assembly <= placed[35:0];
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (owe_new) begin
      stream_beats <= pass_len[15:2];
    end
  end

  always_ff @(posedge store_clk) begin
    if (owe_new && streams_owed == 2'd0) begin
      beats_left <= pass_len[15:2];
    end else if (last_beat) begin
      beats_left <= stream_beats;
    end else if (take_beat) begin
      beats_left <= beats_left - 14'd1;
    end
  end

  // WRITE BUFFER
  localparam int BUFFER_DEPTH = 4;

  logic [35:0] buffer_data [BUFFER_DEPTH];
  logic [11:0] buffer_word [BUFFER_DEPTH];
  logic        buffer_last [BUFFER_DEPTH];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic [1:0]  buffer_next;
  logic        write_go;
  logic        read_go;
  logic [11:0] read_word;

  assign buffer_next = buffer_tail + 2'd1;

  always_ff @(posedge store_clk) begin
    if (push) begin
      buffer_data[buffer_tail] <= placed[35:0];
      buffer_word[buffer_tail] <= stream_word;
      buffer_last[buffer_tail] <= last_beat && !push_second;
    end
    if (push_second) begin
      buffer_data[buffer_next] <= placed[71:36];
      buffer_word[buffer_next] <= stream_word + 12'd1;
      buffer_last[buffer_next] <= 1'b1;
    end
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n || pass_abort) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_tail  <= buffer_tail + 2'(push) + 2'(push_second);
      buffer_head  <= buffer_head + 2'(write_go);
      buffer_count <= buffer_count + 3'(push) + 3'(push_second) - 3'(write_go);
    end
  end

  // The ready flop looks two beats ahead, since a beat taken now is pushed one
  // cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= buffer_count <= 3'd1;
    end
  end

  // MACRO ARBITRATION
  // A read and a write that want one macro in one cycle: the read goes first.
  assign write_go = buffer_count != 3'd0 && !(read_go && read_word[0] == buffer_word[buffer_head][0]);

  logic        access       [2];
  logic        write_enable [2];
  logic [10:0] address      [2];
  logic [38:0] write_word   [2];
  logic [38:0] read_data    [2];

  function automatic logic [38:0] with_parity(input logic [35:0] data, input logic invert);
    return {(^data[35:24]) ^ invert, (^data[23:12]) ^ invert, (^data[11:0]) ^ invert, data};
  endfunction

  always_ff @(posedge store_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (!rst_n) begin
        access[macro]       <= 1'b0;
        write_enable[macro] <= 1'b0;
      end else begin
        access[macro]       <= (read_go && read_word[0] == 1'(macro)) ||
                               (write_go && buffer_word[buffer_head][0] == 1'(macro));
        write_enable[macro] <= write_go && buffer_word[buffer_head][0] == 1'(macro);
      end
    end
  end

  always_ff @(posedge store_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (read_go && read_word[0] == 1'(macro)) begin
        address[macro] <= read_word[11:1];
      end else if (write_go && buffer_word[buffer_head][0] == 1'(macro)) begin
        address[macro] <= buffer_word[buffer_head][11:1];
        write_word[macro] <= with_parity(buffer_data[buffer_head], parity_invert);
      end
    end
  end

  // MACROS
  teq_sram u_sram_0 (
    .clk   (store_clk),
    .ce    (access[0] & ~test_mode),
    .we    (write_enable[0]),
    .addr  (address[0]),
    .wdata (write_word[0]),
    .rdata (read_data[0])
  );

  teq_sram u_sram_1 (
    .clk   (store_clk),
    .ce    (access[1] & ~test_mode),
    .we    (write_enable[1]),
    .addr  (address[1]),
    .wdata (write_word[1]),
    .rdata (read_data[1])
  );

  // FEED STREAM
  // The running pass reads the stream of the pass before it. While that stream is
  // still being written, only its words already in a macro may be read. A stream
  // whose last word is written in the pass start cycle counts as written, because
  // written_words clears in that cycle and would otherwise hold every read back.
  logic        feed_on;
  logic        feed_partial;
  logic [12:0] written_words;
  logic        stream_written;

  assign stream_written = write_go && buffer_last[buffer_head];

  always_ff @(posedge store_clk) begin
    if (!rst_n || pass_abort) begin
      streams_unwritten <= 2'd0;
      written_words     <= 13'd0;
    end else begin
      streams_unwritten <= streams_unwritten + 2'(owe_new) - 2'(stream_written);
      if (stream_written) begin
        written_words <= 13'd0;
      end else if (write_go) begin
        written_words <= written_words + 13'd1;
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n || pass_abort || pass_done) begin
      feed_on      <= 1'b0;
      feed_partial <= 1'b0;
    end else if (pass_start) begin
      feed_on      <= pass_interlock;
      feed_partial <= streams_unwritten > 2'(stream_written);
    end else if (stream_written) begin
      feed_partial <= 1'b0;
    end
  end

  // READ-AHEAD
  logic [3:0] position_out;            // offset of llr_prev[4h] in the head word
  logic [7:0] tail;                    // last two LLRs of the word before the head
  // Reads run on the store clock, not only on steps, because the interlock waits
  // for them. Every word read is caught in the return buffer, so none is lost.
  logic [15:0] read_base;              // first LLR of the next word to read
  logic [1:0]  owed;
  logic [1:0]  return_count;
  logic        pop;
  logic        read_pending;
  logic        pending_macro;
  logic        return_valid;
  logic        return_macro;

  assign pop     = advance && group_now && feed_on && position_out >= 4'd5;
  assign read_go = feed_on && read_base < pass_len && (owed < 2'd3 || pop) &&
                   (!feed_partial || 13'(read_word) < written_words);

  always_ff @(posedge store_clk) begin
    if (pass_start) begin
      read_word <= 12'd0;
      read_base <= 16'd0;
    end else if (read_go) begin
      read_word <= read_word + 12'd1;
      read_base <= read_base + 16'd9;
    end
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n || pass_start) begin
      owed <= 2'd0;
    end else begin
      owed <= owed + 2'(read_go) - 2'(pop);
    end
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= read_go;
      return_valid <= read_pending;
    end
  end

  always_ff @(posedge store_clk) begin
    if (read_go) begin
      pending_macro <= read_word[0];
    end
  end

  always_ff @(posedge store_clk) begin
    if (read_pending) begin
      return_macro <= pending_macro;
    end
  end

  // RETURN BUFFER
  logic [35:0] held      [3];
  logic [1:0]  held_head;
  logic [1:0]  held_tail;
  logic [38:0] returned;

  assign returned = read_data[return_macro];

  always_ff @(posedge store_clk) begin
    if (return_valid) begin
      held[held_tail] <= returned[35:0];
    end
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n || pass_start) begin
      held_head    <= 2'd0;
      held_tail    <= 2'd0;
      return_count <= 2'd0;
    end else begin
      if (return_valid) begin
        held_tail <= (held_tail == 2'd2) ? 2'd0 : held_tail + 2'd1;
      end
      if (pop) begin
        held_head <= (held_head == 2'd2) ? 2'd0 : held_head + 2'd1;
      end
      return_count <= return_count + 2'(return_valid) - 2'(pop);
    end
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= return_valid &&
                      (((^returned[11:0]) != returned[36]) ||
                       ((^returned[23:12]) != returned[37]) ||
                       ((^returned[35:24]) != returned[38]));
    end
  end

  // INTERLOCK
  // The advance signal is registered, so the step after a pending one is checked:
  // if the pending step pops the head word, the next group needs a second word.
  logic       group_then;
  logic [1:0] words_needed;

  assign group_then   = advance ? group_next : group_now;
  assign words_needed = (advance && group_now && position_out >= 4'd5) ? 2'd2 : 2'd1;
  assign llr_block    = feed_on && group_then && return_count < words_needed;

  always_ff @(posedge store_clk) begin
    if (pass_start) begin
      position_out <= 4'd0;
      tail         <= 8'd0;
    end else if (advance && group_now && feed_on) begin
      if (position_out >= 4'd5) begin
        position_out <= position_out - 4'd5;
        tail         <= held[held_head][35:28];
      end else begin
        position_out <= position_out + 4'd4;
      end
    end
  end

  // REFERENCE LLRS
  logic [43:0] extended;

  assign extended = {held[held_head], tail};

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      ref_llr   <= '0;
      ref_valid <= 1'b0;
    end else begin
      ref_llr   <= (group_now && feed_on) ? extended[4*position_out +: 12] : 12'd0;
      ref_valid <= group_now && feed_on;
    end
  end

  assign store_active = pass_start || pass_abort || pass_done || feed_on || beat ||
                        streams_owed != 2'd0 || buffer_count != 3'd0 ||
                        access[0] || access[1] || read_pending || return_valid || parity_error;

  always_ff @(posedge clk) begin
    store_enable <= !rst_n_next || pass_issue || pass_active || (llr_valid && llr_ready) || store_active;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (store_enable || !store_active);
    end
  end

endmodule
