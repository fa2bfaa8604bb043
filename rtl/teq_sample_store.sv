// Twelve sample macros with their interface registers and parity.
module teq_sample_store (
  input  logic        clk,                // store clock, gated
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        parity_invert,

  // WRITES FROM THE FILL
  input  logic        write_valid,
  input  logic        write_slot,
  input  logic [1:0]  write_macro,
  input  logic [10:0] write_addr,
  input  logic [35:0] write_data_a,
  input  logic [35:0] write_data_b,

  // READS FOR THE PASS (both readers, one word index)
  input  logic        read_valid,
  input  logic        read_slot,
  input  logic [1:0]  read_macro,
  input  logic [10:0] read_addr,
  output logic        return_valid,       // the cycle after the macro read
  output logic [35:0] return_data_a,
  output logic [35:0] return_data_b,
  output logic [1:0]  parity_error,       // reader A, reader B, one cycle after the return
  output logic        active
);

  // INTERFACE REGISTERS
  // Every macro has its own enable and address register, and the two facing macros
  // of a pair share the write data register, since only one slot fills at a time.
  // Both readers' registers hold equal values. They are kept one block per macro
  // (reader, slot and position in that order), so that synthesis does not drive
  // both rows of macros from one set.
  logic [38:0] write_word   [2][3];
  logic [38:0] read_word    [2][2][3];
  logic [35:0] write_data   [2];

  assign write_data[0] = write_data_a;
  assign write_data[1] = write_data_b;

  function automatic logic [38:0] with_parity(input logic [35:0] data, input logic invert);
    return {(^data[35:24]) ^ invert, (^data[23:12]) ^ invert, (^data[11:0]) ^ invert, data};
  endfunction

  for (genvar macro = 0; macro < 12; macro++) begin : g_macro
    localparam int SLOT  = (macro / 3) % 2;
    localparam int INDEX = macro % 3;

    logic        select_write;
    logic        select_read;
    logic        access;
    logic        write_enable;
    logic [10:0] address;
    logic        macro_ce;

    assign select_write = write_valid && write_slot == 1'(SLOT) && write_macro == 2'(INDEX);
    assign select_read  = read_valid && read_slot == 1'(SLOT) && read_macro == 2'(INDEX);

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access       <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        access       <= select_read || select_write;
        write_enable <= select_write;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (select_write) begin
        address <= write_addr;
      end else if (select_read) begin
        address <= read_addr;
      end
    end

    // No macro is enabled in test mode, so scan shift never disturbs a store.
    assign macro_ce = access & ~test_mode;
  end

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 2; reader++) begin
      for (int index = 0; index < 3; index++) begin
        if (write_valid && write_macro == 2'(index)) begin
          write_word[reader][index] <= with_parity(write_data[reader], parity_invert);
        end
      end
    end
  end

  // MACROS
  teq_sram u_sram_a0_0 (
    .clk   (clk),
    .ce    (g_macro[0].macro_ce),
    .we    (g_macro[0].write_enable),
    .addr  (g_macro[0].address),
    .wdata (write_word[0][0]),
    .rdata (read_word[0][0][0])
  );

  teq_sram u_sram_a0_1 (
    .clk   (clk),
    .ce    (g_macro[1].macro_ce),
    .we    (g_macro[1].write_enable),
    .addr  (g_macro[1].address),
    .wdata (write_word[0][1]),
    .rdata (read_word[0][0][1])
  );

  teq_sram u_sram_a0_2 (
    .clk   (clk),
    .ce    (g_macro[2].macro_ce),
    .we    (g_macro[2].write_enable),
    .addr  (g_macro[2].address),
    .wdata (write_word[0][2]),
    .rdata (read_word[0][0][2])
  );

  teq_sram u_sram_a1_0 (
    .clk   (clk),
    .ce    (g_macro[3].macro_ce),
    .we    (g_macro[3].write_enable),
    .addr  (g_macro[3].address),
    .wdata (write_word[0][0]),
    .rdata (read_word[0][1][0])
  );

  teq_sram u_sram_a1_1 (
    .clk   (clk),
    .ce    (g_macro[4].macro_ce),
    .we    (g_macro[4].write_enable),
    .addr  (g_macro[4].address),
    .wdata (write_word[0][1]),
    .rdata (read_word[0][1][1])
  );

  teq_sram u_sram_a1_2 (
    .clk   (clk),
    .ce    (g_macro[5].macro_ce),
    .we    (g_macro[5].write_enable),
    .addr  (g_macro[5].address),
    .wdata (write_word[0][2]),
    .rdata (read_word[0][1][2])
  );

  teq_sram u_sram_b0_0 (
    .clk   (clk),
    .ce    (g_macro[6].macro_ce),
    .we    (g_macro[6].write_enable),
    .addr  (g_macro[6].address),
    .wdata (write_word[1][0]),
    .rdata (read_word[1][0][0])
  );

  teq_sram u_sram_b0_1 (
    .clk   (clk),
    .ce    (g_macro[7].macro_ce),
    .we    (g_macro[7].write_enable),
    .addr  (g_macro[7].address),
    .wdata (write_word[1][1]),
    .rdata (read_word[1][0][1])
  );

  teq_sram u_sram_b0_2 (
    .clk   (clk),
    .ce    (g_macro[8].macro_ce),
    .we    (g_macro[8].write_enable),
    .addr  (g_macro[8].address),
    .wdata (write_word[1][2]),
    .rdata (read_word[1][0][2])
  );

  teq_sram u_sram_b1_0 (
    .clk   (clk),
    .ce    (g_macro[9].macro_ce),
    .we    (g_macro[9].write_enable),
    .addr  (g_macro[9].address),
    .wdata (write_word[1][0]),
    .rdata (read_word[1][1][0])
  );

  teq_sram u_sram_b1_1 (
    .clk   (clk),
    .ce    (g_macro[10].macro_ce),
    .we    (g_macro[10].write_enable),
    .addr  (g_macro[10].address),
    .wdata (write_word[1][1]),
    .rdata (read_word[1][1][1])
  );

  teq_sram u_sram_b1_2 (
    .clk   (clk),
    .ce    (g_macro[11].macro_ce),
    .we    (g_macro[11].write_enable),
    .addr  (g_macro[11].address),
    .wdata (write_word[1][2]),
    .rdata (read_word[1][1][2])
  );

  // READ RETURN
  // The macro reads on the edge after its registers load, so the return is marked
  // two edges after the request.
  logic       read_pending;
  logic       pending_slot;
  logic [1:0] pending_macro;
  logic       return_slot;
  logic [1:0] return_macro;
  logic [38:0] return_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= read_valid;
      return_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pending_slot  <= read_slot;
      pending_macro <= read_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      return_slot  <= pending_slot;
      return_macro <= pending_macro;
    end
  end

  always_comb begin
    for (int reader = 0; reader < 2; reader++) begin
      case (return_macro)
        2'd0:    return_word[reader] = read_word[reader][return_slot][0];
        2'd1:    return_word[reader] = read_word[reader][return_slot][1];
        default: return_word[reader] = read_word[reader][return_slot][2];
      endcase
    end
  end

  assign return_data_a = return_word[0][35:0];
  assign return_data_b = return_word[1][35:0];

  // PARITY CHECK
  function automatic logic parity_bad(input logic [38:0] word);
    return ((^word[11:0]) != word[36]) || ((^word[23:12]) != word[37]) || ((^word[35:24]) != word[38]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= '0;
    end else begin
      parity_error[0] <= return_valid && parity_bad(return_word[0]);
      parity_error[1] <= return_valid && parity_bad(return_word[1]);
    end
  end

  assign active = g_macro[0].access | g_macro[1].access | g_macro[2].access |
                  g_macro[3].access | g_macro[4].access | g_macro[5].access |
                  read_pending | return_valid | (parity_error != 2'b00);

endmodule
