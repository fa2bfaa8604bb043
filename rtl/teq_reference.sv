// Soft symbols and the partial-response reference for lane 0 of each group.
module teq_reference (
  input  logic        clk,
  input  logic [11:0] ref_llr,         // llr_prev[4h-2] 3:0, [4h-1] 7:4, [4h] 11:8
  input  logic        ref_valid,       // the group entered with its LLRs
  output logic [6:0]  ref_sample,      // ref[4h], with the group at the error stage
  output logic        ref_sample_valid
);

  // SOFT SYMBOLS
  logic signed [4:0] symbol_now;
  logic signed [4:0] symbol_previous;
  logic signed [4:0] symbol_older;

  assign symbol_now      = soft_symbol(ref_llr[11:8]);
  assign symbol_previous = soft_symbol(ref_llr[7:4]);
  assign symbol_older    = soft_symbol(ref_llr[3:0]);

  // TARGET (1, 2, 1)
  logic signed [6:0] target;

  assign target = 7'(symbol_now) + 7'(symbol_previous) * 7'sd2 + 7'(symbol_older);

  // ALIGN WITH THE ERROR STAGE
  // The valid bit needs no reset, because ref_valid is held low through a core
  // reset, which lasts longer than this delay line.
  logic [6:0] target_delay [5];
  logic [4:0] valid_delay;

  always_ff @(posedge clk) begin
    target_delay[0] <= target;
    valid_delay[0]  <= ref_valid;
    for (int stage = 1; stage < 5; stage++) begin
      target_delay[stage] <= target_delay[stage-1];
      valid_delay[stage]  <= valid_delay[stage-1];
    end
  end

  assign ref_sample       = target_delay[4];
  assign ref_sample_valid = valid_delay[4];

  function automatic logic signed [4:0] soft_symbol(input logic [3:0] llr);
    case (llr)
      4'h8: return -5'sd15;
      4'h9: return -5'sd15;
      4'ha: return -5'sd14;
      4'hb: return -5'sd14;
      4'hc: return -5'sd12;
      4'hd: return -5'sd10;
      4'he: return -5'sd7;
      4'hf: return -5'sd4;
      4'h0: return 5'sd0;
      4'h1: return 5'sd4;
      4'h2: return 5'sd7;
      4'h3: return 5'sd10;
      4'h4: return 5'sd12;
      4'h5: return 5'sd14;
      4'h6: return 5'sd14;
      4'h7: return 5'sd15;
    endcase
  endfunction

endmodule
