// Output FIFO, beat tags, the equalized output port and the advance signal.
module teq_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_next,         // rst_n one cycle ahead
  input  logic        scan_en,

  // LOOP
  input  logic        eq_out_valid,
  input  logic [31:0] eq_out_data,
  input  logic        eq_out_last,

  // PASS
  input  logic        pass_start,
  input  logic [3:0]  pass_sector,
  input  logic [1:0]  pass_number,
  input  logic        pass_final,
  input  logic        pipe_active,
  input  logic        llr_block,
  output logic        advance,            // registered
  output logic        pipe_enable,        // advance or reset, for the pipeline gate
  output logic        llr_wait,
  output logic        earlier_held,       // registered, a beat of an earlier pass waits here

  // EQUALIZED OUTPUT
  output logic [31:0] eq_data,
  output logic [3:0]  eq_sector,
  output logic [1:0]  eq_pass,
  output logic        eq_final,
  output logic        eq_last,
  output logic        eq_valid,
  input  logic        eq_ready,
  output logic        sector_sent         // last beat of a last pass taken
);

  localparam int DEPTH = 16;
  localparam int ROOM  = 8;             // beats the FIFO must have free to advance

  // OUTPUT CLOCK
  // Both gates of this unit sit at the clock root, so their enables are
  // registers set one cycle ahead. The pipeline gate must follow advance
  // exactly, because the pipeline registers have no enables of their own.
  logic       out_clk;
  logic       out_active;
  logic       out_enable;
  logic       advance_next;
  logic [4:0] count;

  assign out_active   = advance || count != 5'd0 || eq_valid || sector_sent;
  assign advance_next = rst_n && pipe_active && count <= 5'(DEPTH - ROOM) && !llr_block;

  always_ff @(posedge clk) begin
    out_enable  <= !rst_n_next || advance_next || out_active;
    pipe_enable <= !rst_n_next || advance_next;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (out_enable || !out_active);
    end
  end

  teq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // ADVANCE
  // The whole pass pipeline moves on the edge after this register is set. Beats
  // enter the FIFO only on such edges, so room for ROOM beats covers the two
  // edges that the registered decision lags behind.
  assign llr_wait = llr_block;

  always_ff @(posedge clk) begin
    advance <= advance_next;
  end

  // FIFO
  logic [39:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        push;
  logic        pop;
  logic        out_load;

  // eq_ready reaches only the load enable of the output register.
  assign out_load = eq_ready | ~eq_valid;
  assign push     = advance && eq_out_valid;
  assign pop      = out_load && count != 5'd0;

  always_ff @(posedge out_clk) begin
    if (push) begin
      entry[write_pointer] <= {pass_final, pass_number, pass_sector, eq_out_last, eq_out_data};
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + 5'(push) - 5'(pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else if (out_load) begin
      eq_valid <= count != 5'd0;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      {eq_final, eq_pass, eq_sector, eq_last} <= '0;
    end else if (pop) begin
      {eq_final, eq_pass, eq_sector, eq_last} <= entry[read_pointer][39:32];
    end
  end

  always_ff @(posedge out_clk) begin
    if (pop) begin
      eq_data <= entry[read_pointer][31:0];
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      sector_sent <= 1'b0;
    end else begin
      sector_sent <= eq_valid && eq_ready && eq_last && eq_final;
    end
  end

  // EARLIER PASSES
  // Every beat held here when a pass starts belongs to an earlier pass and leaves
  // before any beat of that pass. The watchdog holds its count while one is left.
  // Both next counts are formed without eq_ready, which only selects between them,
  // to keep its path from the port short.
  logic [4:0] earlier_beats;
  logic [4:0] earlier_kept;            // next count if no beat is taken
  logic [4:0] earlier_taken;           // next count if one is
  logic       take;

  assign take = eq_valid && eq_ready;

  always_comb begin
    if (pass_start) begin
      earlier_kept  = count + 5'(eq_valid) + 5'(push);
      earlier_taken = count + 5'(push);
    end else begin
      earlier_kept  = earlier_beats;
      earlier_taken = (earlier_beats != 5'd0) ? earlier_beats - 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      earlier_beats <= '0;
      earlier_held  <= 1'b0;
    end else begin
      earlier_beats <= take ? earlier_taken : earlier_kept;
      earlier_held  <= take ? earlier_taken != 5'd0 : earlier_kept != 5'd0;
    end
  end

endmodule
