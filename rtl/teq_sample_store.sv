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
  logic        access       [2][2][3];
  logic        write_enable [2][2][3];
  logic [10:0] address      [2][2][3];
  logic [38:0] write_word   [2][3];
  logic        macro_ce     [2][2][3];
  logic [38:0] read_word    [2][2][3];
  logic [35:0] write_data   [2];

  assign write_data[0] = write_data_a;
  assign write_data[1] = write_data_b;

  function automatic logic [38:0] with_parity(input logic [35:0] data, input logic invert);
    return {(^data[35:24]) ^ invert, (^data[23:12]) ^ invert, (^data[11:0]) ^ invert, data};
  endfunction

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 2; reader++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int index = 0; index < 3; index++) begin
          if (!rst_n) begin
            access[reader][slot][index]       <= 1'b0;
            write_enable[reader][slot][index] <= 1'b0;
          end else begin
            access[reader][slot][index]       <= (read_valid && read_slot == 1'(slot) && read_macro == 2'(index)) ||
                                                 (write_valid && write_slot == 1'(slot) && write_macro == 2'(index));
            write_enable[reader][slot][index] <= write_valid && write_slot == 1'(slot) && write_macro == 2'(index);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 2; reader++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int index = 0; index < 3; index++) begin
          if (write_valid && write_slot == 1'(slot) && write_macro == 2'(index)) begin
            address[reader][slot][index] <= write_addr;
          end else if (read_valid && read_slot == 1'(slot) && read_macro == 2'(index)) begin
            address[reader][slot][index] <= read_addr;
          end
        end
      end
    end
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

  // No macro is enabled in test mode, so scan shift never disturbs a store.
  always_comb begin
    for (int reader = 0; reader < 2; reader++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int index = 0; index < 3; index++) begin
          macro_ce[reader][slot][index] = access[reader][slot][index] & ~test_mode;
        end
      end
    end
  end

  // MACROS
  teq_sram u_sram_a0_0 (
    .clk   (clk),
    .ce    (macro_ce[0][0][0]),
    .we    (write_enable[0][0][0]),
    .addr  (address[0][0][0]),
    .wdata (write_word[0][0]),
    .rdata (read_word[0][0][0])
  );

  teq_sram u_sram_a0_1 (
    .clk   (clk),
    .ce    (macro_ce[0][0][1]),
    .we    (write_enable[0][0][1]),
    .addr  (address[0][0][1]),
    .wdata (write_word[0][1]),
    .rdata (read_word[0][0][1])
  );

  teq_sram u_sram_a0_2 (
    .clk   (clk),
    .ce    (macro_ce[0][0][2]),
    .we    (write_enable[0][0][2]),
    .addr  (address[0][0][2]),
    .wdata (write_word[0][2]),
    .rdata (read_word[0][0][2])
  );

  teq_sram u_sram_a1_0 (
    .clk   (clk),
    .ce    (macro_ce[0][1][0]),
    .we    (write_enable[0][1][0]),
    .addr  (address[0][1][0]),
    .wdata (write_word[0][0]),
    .rdata (read_word[0][1][0])
  );

  teq_sram u_sram_a1_1 (
    .clk   (clk),
    .ce    (macro_ce[0][1][1]),
    .we    (write_enable[0][1][1]),
    .addr  (address[0][1][1]),
    .wdata (write_word[0][1]),
    .rdata (read_word[0][1][1])
  );

  teq_sram u_sram_a1_2 (
    .clk   (clk),
    .ce    (macro_ce[0][1][2]),
    .we    (write_enable[0][1][2]),
    .addr  (address[0][1][2]),
    .wdata (write_word[0][2]),
    .rdata (read_word[0][1][2])
  );

  teq_sram u_sram_b0_0 (
    .clk   (clk),
    .ce    (macro_ce[1][0][0]),
    .we    (write_enable[1][0][0]),
    .addr  (address[1][0][0]),
    .wdata (write_word[1][0]),
    .rdata (read_word[1][0][0])
  );

  teq_sram u_sram_b0_1 (
    .clk   (clk),
    .ce    (macro_ce[1][0][1]),
    .we    (write_enable[1][0][1]),
    .addr  (address[1][0][1]),
    .wdata (write_word[1][1]),
    .rdata (read_word[1][0][1])
  );

  teq_sram u_sram_b0_2 (
    .clk   (clk),
    .ce    (macro_ce[1][0][2]),
    .we    (write_enable[1][0][2]),
    .addr  (address[1][0][2]),
    .wdata (write_word[1][2]),
    .rdata (read_word[1][0][2])
  );

  teq_sram u_sram_b1_0 (
    .clk   (clk),
    .ce    (macro_ce[1][1][0]),
    .we    (write_enable[1][1][0]),
    .addr  (address[1][1][0]),
    .wdata (write_word[1][0]),
    .rdata (read_word[1][1][0])
  );

  teq_sram u_sram_b1_1 (
    .clk   (clk),
    .ce    (macro_ce[1][1][1]),
    .we    (write_enable[1][1][1]),
    .addr  (address[1][1][1]),
    .wdata (write_word[1][1]),
    .rdata (read_word[1][1][1])
  );

  teq_sram u_sram_b1_2 (
    .clk   (clk),
    .ce    (macro_ce[1][1][2]),
    .we    (write_enable[1][1][2]),
    .addr  (address[1][1][2]),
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

  assign active = access[0][0][0] | access[0][0][1] | access[0][0][2] |
                  access[0][1][0] | access[0][1][1] | access[0][1][2] |
                  read_pending | return_valid | (parity_error != 2'b00);

endmodule
