`timescale 1ns/1ps

module teq_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_SECTOR_LEN    = 12'h008;
  localparam logic [11:0] REG_PASSES        = 12'h00C;
  localparam logic [11:0] REG_MU            = 12'h010;
  localparam logic [11:0] REG_LLR_WATCHDOG  = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h018;
  localparam logic [11:0] REG_INIT_GAIN     = 12'h020;
  localparam logic [11:0] REG_INIT_DELAY_A  = 12'h024;
  localparam logic [11:0] REG_INIT_DELAY_B  = 12'h028;
  localparam logic [11:0] REG_INIT_TAPS_A0  = 12'h030;
  localparam logic [11:0] REG_INIT_TAPS_A1  = 12'h034;
  localparam logic [11:0] REG_INIT_TAPS_B0  = 12'h038;
  localparam logic [11:0] REG_INIT_TAPS_B1  = 12'h03C;
  localparam logic [11:0] REG_STATUS        = 12'h100;
  localparam logic [11:0] REG_EVENTS        = 12'h104;
  localparam logic [11:0] REG_COMMAND       = 12'h108;
  localparam logic [11:0] REG_COUNT_DONE    = 12'h110;
  localparam logic [11:0] REG_COUNT_DROPPED = 12'h114;
  localparam logic [11:0] REG_COUNT_SHORT   = 12'h118;
  localparam logic [11:0] REG_COUNT_TIMEOUT = 12'h11C;
  localparam logic [11:0] REG_COUNT_PARITY  = 12'h120;
  localparam logic [11:0] REG_COEF_GAIN     = 12'h140;

  localparam logic [31:0] EV_DONE    = 32'h01;
  localparam logic [31:0] EV_DROPPED = 32'h02;
  localparam logic [31:0] EV_SHORT   = 32'h04;
  localparam logic [31:0] EV_TIMEOUT = 32'h08;
  localparam logic [31:0] EV_PARITY  = 32'h10;
  localparam logic [31:0] EV_LONG    = 32'h20;

  localparam int NUM_TAPS    = 4;      // the default of teq, which the bench does not override

  // INIT_TAPS_A1 and INIT_TAPS_B1 bits that exist, for taps 4 to NUM_TAPS - 1
  localparam logic [31:0] TAPS_HIGH_MASK = NUM_TAPS > 4 ? 32'hFFFFFFFF >> (8 * (8 - NUM_TAPS)) : 32'h0;
  localparam int FULL_LEN    = 36800;
  localparam int MAX_SECTORS = 64;
  localparam logic [31:0] NONE = 32'hFFFFFFFF;   // no stall or hold in a case's per-sector words

  // INIT and COEF registers in coef.hex order
  localparam logic [11:0] INIT_ADDR [7] = '{12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h03C};
  localparam logic [11:0] COEF_ADDR [7] = '{12'h140, 12'h144, 12'h148, 12'h150, 12'h154, 12'h158, 12'h15C};

  // CLOCKS AND RESETS
  real    period_ns = 1.176;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;                   // rising edges of clk so far
  longint axi_cycle = 0;               // rising edges of axi_clk so far
  longint cycle_limit = 100000;        // watchdog

  // PORTS
  logic [23:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [31:0] eq_data;
  logic [3:0]  eq_sector;
  logic [1:0]  eq_pass;
  logic        eq_final;
  logic        eq_last;
  logic        eq_valid;
  logic        eq_ready = 1'b0;
  logic [15:0] llr_data = '0;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  teq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .eq_data       (eq_data),
    .eq_sector     (eq_sector),
    .eq_pass       (eq_pass),
    .eq_final      (eq_final),
    .eq_last       (eq_last),
    .eq_valid      (eq_valid),
    .eq_ready      (eq_ready),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULT
  string test_name = "workload";
  string case_root = "tests/cases";
  int    error_count = 0;
  bit    run_over = 1'b0;

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic error(input string message);
    error_count++;
    if (error_count <= 12)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (error_count >= 12)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endtask

  // Both clocks come from one process, so axi_clk rises in the same time step as clk and
  // no delta cycle separates the domains. AXI ready inputs change at the clk falling edge
  // ahead of an axi_clk rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      if (axi_clk)
        axi_cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (!axi_clk)
        update_axi_readies();
    end
  end

  initial begin
    wait (cycle >= cycle_limit);
    error($sformatf("watchdog: run %s passed its limit of %0d cycles", test_name, cycle_limit));
    finish_run();
  end

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  // clk falling edge ahead of an axi_clk rising edge
  task automatic axi_tick();
    do @(negedge clk); while (axi_clk);
  endtask

  // RANDOM READY AND VALID
  typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t eq_ready_mode = READY_HIGH;
  ready_mode_t bready_mode = READY_HIGH;
  ready_mode_t rready_mode = READY_HIGH;
  int          ready_percent = 50;     // chance of high in READY_RANDOM
  bit          axi_random_valid = 1'b0;

  function automatic logic next_ready(input ready_mode_t mode, input logic current);
    case (mode)
      READY_HIGH:   return 1'b1;
      READY_TOGGLE: return ~current;
      READY_RANDOM: return ($urandom_range(99) < ready_percent);
      default:      return 1'b0;
    endcase
  endfunction

  function automatic void update_axi_readies();
    s_axi_bready = next_ready(bready_mode, s_axi_bready);
    s_axi_rready = next_ready(rready_mode, s_axi_rready);
  endfunction

  // CASE FILES
  logic [31:0] hex_words[$];
  logic [31:0] case_settings[$];
  logic [31:0] case_samples[$];
  logic [31:0] case_eq[$];
  logic [31:0] case_tags[$];
  logic [31:0] case_llr[$];
  logic [31:0] case_coef[$];
  logic [31:0] case_counts[$];
  string       case_name = "";

  task automatic read_hex(input string file);
    int    fd;
    string line;
    logic [31:0] word;
    hex_words = {};
    fd = $fopen(file, "r");
    if (fd == 0) begin
      error($sformatf("case file %s is missing", file));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 0) == "/" || line.substr(0, 0) == "@")
        continue;
      if ($sscanf(line, "%h", word) == 1)
        hex_words.push_back(word);
    end
    $fclose(fd);
    if (hex_words.size() == 0)
      error($sformatf("case file %s is empty", file));
  endtask

  // Sector table, one entry per sector of settings.hex
  int          sector_total = 0;
  logic [31:0] case_mu;
  int          sec_spacing  [MAX_SECTORS] = '{default: 0};
  int          sec_len      [MAX_SECTORS] = '{default: 0};
  int          sec_passes   [MAX_SECTORS] = '{default: 0};
  logic [31:0] sec_ctrl     [MAX_SECTORS] = '{default: 0};
  bit          sec_reload   [MAX_SECTORS] = '{default: 0};
  logic [31:0] sec_init     [MAX_SECTORS][7] = '{default: '{default: 0}};
  int          sec_run      [MAX_SECTORS] = '{default: 0};
  logic [31:0] sec_watchdog [MAX_SECTORS] = '{default: 0};
  logic [31:0] sec_stall    [MAX_SECTORS] = '{default: 0};     // LLR beats before the decoder pauses, all ones for none
  logic [31:0] sec_hold_beat[MAX_SECTORS] = '{default: 0};     // first beat that waits while eq_ready is held, all ones for none
  int          sec_hold     [MAX_SECTORS] = '{default: 0};     // cycles that eq_ready is held low
  int          sec_offset   [MAX_SECTORS] = '{default: 0};     // first sample word in samples.hex
  int          sec_good     [MAX_SECTORS] = '{default: 0};     // output order, or -1 when short or dropped
  int          sec_number   [MAX_SECTORS] = '{default: 0};     // start number, counted while ENABLE is set
  int          good_total = 0;
  int          good_sector  [MAX_SECTORS] = '{default: 0};     // case sector of each output sector
  int          good_beat    [MAX_SECTORS] = '{default: 0};     // first eq.hex beat of each output sector

  // holds of eq_ready that the case asks for, by expected beat
  int          hold_at[$];             // beat of eq.hex that waits
  int          hold_length[$];         // cycles that eq_ready stays low
  int          hold_sector[$];         // case sector of the hold
  int          hold_next = 0;          // next hold to apply
  int          hold_left = 0;          // cycles of the current hold still to come

  task automatic load_case(input string name);
    string dir;
    int    word;
    int    offset;
    string file_names [7] = '{"settings.hex", "samples.hex", "eq.hex", "tags.hex", "llr.hex", "coef.hex", "counts.hex"};
    case_name = name;
    dir = {case_root, "/", name, "/"};
    for (int file = 0; file < 7; file++) begin
      read_hex({dir, file_names[file]});
      case (file)
        0: case_settings = hex_words;
        1: case_samples = hex_words;
        2: case_eq = hex_words;
        3: case_tags = hex_words;
        4: case_llr = hex_words;
        5: case_coef = hex_words;
        default: case_counts = hex_words;
      endcase
    end
    if (error_count != 0)
      finish_run();

    // sectors
    sector_total = case_settings[0];
    case_mu = case_settings[1];
    if (sector_total < 1 || sector_total > MAX_SECTORS || case_settings.size() != 2 + 17 * sector_total) begin
      error($sformatf("case %s: settings.hex holds %0d words for %0d sectors", name, case_settings.size(), sector_total));
      finish_run();
    end
    offset = 0;
    for (int k = 0; k < sector_total; k++) begin
      word = 2 + 13 * k;
      sec_spacing[k] = case_settings[word];
      sec_len[k] = case_settings[word + 1];
      sec_passes[k] = case_settings[word + 2];
      sec_ctrl[k] = case_settings[word + 3];
      sec_reload[k] = case_settings[word + 4][0];
      for (int i = 0; i < 7; i++)
        sec_init[k][i] = case_settings[word + 5 + i];
      sec_run[k] = case_settings[word + 12];
      word = 2 + 13 * sector_total + 4 * k;
      sec_watchdog[k] = case_settings[word];
      sec_stall[k] = case_settings[word + 1];
      sec_hold_beat[k] = case_settings[word + 2];
      sec_hold[k] = case_settings[word + 3];
      sec_offset[k] = offset;
      offset += sec_run[k];
    end
    if (case_samples.size() != offset)
      error($sformatf("case %s: samples.hex holds %0d words, the runs add up to %0d", name, case_samples.size(), offset));
    if (case_eq.size() != case_tags.size())
      error($sformatf("case %s: eq.hex and tags.hex differ in length", name));
    if (case_counts.size() != 5)
      error($sformatf("case %s: counts.hex holds %0d words", name, case_counts.size()));

    // output sectors from the tags: a new one starts at a beat of pass 0 after a beat of another sector
    good_total = 0;
    for (int i = 0; i < case_tags.size(); i++) begin
      if (i == 0 || case_tags[i][3:0] != case_tags[i - 1][3:0]) begin
        if (case_tags[i][5:4] != 0)
          error($sformatf("case %s: beat %0d starts a sector in pass %0d", name, i, case_tags[i][5:4]));
        good_beat[good_total] = i;
        good_total++;
      end
    end
    map_good_sectors();
    hold_at = {};
    hold_length = {};
    hold_sector = {};
    for (int g = 0; g < good_total; g++) begin
      if (sec_hold_beat[good_sector[g]] != NONE) begin
        hold_at.push_back(good_beat[g] + sec_hold_beat[good_sector[g]]);
        hold_length.push_back(sec_hold[good_sector[g]]);
        hold_sector.push_back(good_sector[g]);
      end
    end
    if (case_coef.size() != 7 * good_total)
      error($sformatf("case %s: coef.hex holds %0d words for %0d good sectors", name, case_coef.size(), good_total));
    if (error_count != 0)
      finish_run();
    note($sformatf("case %s: %0d sectors, %0d good, %0d beats, %0d LLR beats", name, sector_total, good_total,
                   case_eq.size(), case_llr.size()));
  endtask

  // pass that the watchdog aborts, or -1, when the decoder pauses after sec_stall[k] beats
  function automatic int aborted_pass(input int k);
    if (sec_stall[k] >= (sec_passes[k] - 1) * (sec_len[k] / 4))
      return -1;
    return sec_stall[k] / (sec_len[k] / 4) + 1;
  endfunction

  // LLR streams that the decoder returns for a taken sector, one for each pass sent with eq_final low
  function automatic int sector_streams(input int k);
    int aborted;
    aborted = aborted_pass(k);
    if (aborted < 0 || aborted == sec_passes[k] - 1)
      return sec_passes[k] - 1;
    return aborted + 1;
  endfunction

  // A sector is good when ENABLE is set, its run covers its length and a slot is free at its
  // start. Slot occupancy is estimated from nominal pass times, so the estimate must agree
  // with the number of sectors in the tags.
  int timeout_total = 0;               // passes that the case's decoder pauses make the watchdog abort

  task automatic map_good_sectors();
    longint start;
    longint busy_until [2];
    longint engine_free;
    longint pass_start;
    int     slot;
    int     count;
    int     passes_run;
    int     started;
    start = 0;
    started = 0;
    busy_until[0] = 0;
    busy_until[1] = 0;
    engine_free = 0;
    count = 0;
    timeout_total = 0;
    for (int k = 0; k < sector_total; k++) begin
      start += sec_spacing[k];
      sec_good[k] = -1;
      if (!sec_ctrl[k][0])
        continue;
      sec_number[k] = started % 16;
      started++;
      slot = busy_until[0] <= start ? 0 : busy_until[1] <= start ? 1 : -1;
      if (slot < 0)
        continue;
      if (sec_run[k] < sec_len[k] / 2) begin
        busy_until[slot] = start + sec_run[k] + 1;
        continue;
      end
      passes_run = aborted_pass(k) < 0 ? sec_passes[k] : aborted_pass(k) + 1;
      pass_start = start + sec_len[k] / 2 > engine_free ? start + sec_len[k] / 2 : engine_free;
      engine_free = pass_start + passes_run * (sec_len[k] / 4 + 40) + 20;
      if (aborted_pass(k) >= 0) begin
        engine_free += sec_watchdog[k] + 10;
        timeout_total++;
      end
      if (sec_hold_beat[k] != NONE)
        engine_free += sec_hold[k];
      busy_until[slot] = engine_free;
      sec_good[k] = count;
      good_sector[count] = k;
      if (count < good_total && case_tags[good_beat[count]][3:0] != sec_number[k])
        error($sformatf("case %s: sector %0d carries number %0d in the tags, its start number is %0d", case_name, k,
                        case_tags[good_beat[count]][3:0], sec_number[k]));
      count++;
    end
    if (count != good_total)
      error($sformatf("case %s: %0d sectors look good from the settings, the tags hold %0d", case_name, count, good_total));
  endtask

  // OUTPUT CHECKER
  logic [31:0] exp_data[$];
  logic [7:0]  exp_tag[$];
  int          exp_ptr = 0;
  bit          check_data = 1'b1;      // off when a run sends sectors without a case
  longint      beats_taken = 0;
  longint      last_taken_cycle = 0;
  bit          keep_take_cycles = 1'b0;
  longint      take_cycles[$];         // cycle in which each beat was taken, while kept
  int          pass_beats = 0;         // beats taken in the current pass
  logic [3:0]  pass_sector = '0;
  logic [1:0]  pass_number = '0;
  int          sectors_seen = 0;       // output sectors whose first beat has appeared
  bit          first_counted = 1'b0;
  int          passes_done = 0;        // beats with eq_last taken
  int          finals_done = 0;        // beats with eq_last and eq_final taken
  int          sectors_done = 0;       // expected sectors whose last beat was taken, aborted ones too
  bit          prev_valid = 1'b0;
  bit          prev_taken = 1'b0;
  logic [31:0] prev_data;
  logic [7:0]  prev_tag;
  int          core_reset_low = 0;     // cycles that rst_n has been low
  int          core_reset_after = 100; // cycles since rst_n rose

  // pass timing at the ports
  longint      last_sample_cycle [MAX_SECTORS] = '{default: 0};  // per output sector, its last stored sample
  longint      pass_ref_cycle = 0;
  longint      pass_cycles_max = 0;
  int          pass_cycles_count = 0;

  function automatic logic [7:0] port_tag();
    return {eq_last, eq_final, eq_pass, eq_sector};
  endfunction

  function automatic string tag_text(input logic [7:0] tag);
    return $sformatf("sector %0d pass %0d final %0d last %0d", tag[3:0], tag[5:4], tag[6], tag[7]);
  endfunction

  task automatic expect_case_beats(input int first, input int count);
    logic [7:0] tag;
    for (int i = first; i < first + count; i++) begin
      tag = case_tags[i][7:0];
      exp_data.push_back(case_eq[i]);
      exp_tag.push_back(tag);
    end
  endtask

  task automatic clear_expected();
    exp_data = {};
    exp_tag = {};
    exp_ptr = 0;
    hold_next = 0;
    hold_left = 0;
  endtask

  function automatic bit expected_done();
    return exp_ptr >= exp_data.size();
  endfunction

  task automatic take_beat();
    logic [7:0] tag;
    tag = port_tag();

    // a pass that ends without eq_last was aborted
    if (pass_beats != 0 && (eq_sector != pass_sector || eq_pass != pass_number))
      pass_beats = 0;
    pass_sector = eq_sector;
    pass_number = eq_pass;
    pass_beats++;
    beats_taken++;
    last_taken_cycle = cycle + 1;
    if (keep_take_cycles)
      take_cycles.push_back(last_taken_cycle);

    if (check_data) begin
      if (exp_ptr >= exp_data.size()) begin
        error($sformatf("beat %0d not expected: got data %08h, %s", beats_taken - 1, eq_data, tag_text(tag)));
      end else if (eq_data !== exp_data[exp_ptr] || tag !== exp_tag[exp_ptr]) begin
        error($sformatf("beat %0d (case %s beat %0d): expected data %08h, %s; got data %08h, %s",
                        beats_taken - 1, case_name, exp_ptr, exp_data[exp_ptr], tag_text(exp_tag[exp_ptr]),
                        eq_data, tag_text(tag)));
      end
      if (exp_ptr < exp_tag.size() && exp_tag[exp_ptr][7] && (exp_ptr + 1 == exp_tag.size() || exp_tag[exp_ptr + 1][5:4] == 0))
        sectors_done++;
      exp_ptr++;
    end

    if (eq_last) begin
      if (!eq_final)
        release_llr(pass_beats);
      measure_pass();
      passes_done++;
      if (eq_final)
        finals_done++;
      pass_beats = 0;
    end
  endtask

  // A pass is counted from the cycle after the previous pass's last beat was taken (for
  // pass 0, after the sector's last sample if that is later) to the cycle of its last beat.
  task automatic measure_pass();
    longint reference;
    longint length;
    reference = pass_ref_cycle;
    if (eq_pass == 0 && sectors_seen > 0 && sectors_seen <= MAX_SECTORS
        && last_sample_cycle[sectors_seen - 1] > reference)
      reference = last_sample_cycle[sectors_seen - 1];
    length = cycle + 1 - reference;
    pass_ref_cycle = cycle + 1;
    if (pass_beats == FULL_LEN / 4) begin
      pass_cycles_count++;
      if (length > pass_cycles_max)
        pass_cycles_max = length;
    end
  endtask

  always @(negedge clk) begin : port_side
    // core reset
    if (!rst_n) begin
      core_reset_low++;
      core_reset_after = 0;
      pass_beats = 0;
      first_counted = 1'b0;
    end else begin
      core_reset_low = 0;
      if (core_reset_after < 100)
        core_reset_after++;
    end
    if (core_reset_low >= 8) begin
      if (eq_valid)
        error("eq_valid high during the core reset");
      if (llr_ready)
        error("llr_ready high during the core reset");
    end

    // a beat that was offered and not taken stays, unchanged
    if (prev_valid && !prev_taken && rst_n && core_reset_after >= 100) begin
      if (!eq_valid)
        error($sformatf("eq_valid fell before the beat was taken (data %08h, %s)", prev_data, tag_text(prev_tag)));
      else if (eq_data !== prev_data || port_tag() !== prev_tag)
        error($sformatf("beat changed while waiting: data %08h, %s became %08h, %s", prev_data, tag_text(prev_tag),
                        eq_data, tag_text(port_tag())));
    end

    // output sector starts
    if (rst_n && eq_valid && eq_pass == 0 && (pass_beats == 0 || eq_sector != pass_sector) && !first_counted) begin
      sectors_seen++;
      first_counted = 1'b1;
    end

    // A hold keeps eq_ready low from the cycle after the beat before it was taken.
    if (hold_left == 0 && check_data && hold_next < hold_at.size() && exp_ptr == hold_at[hold_next]) begin
      hold_left = hold_length[hold_next];
      hold_next++;
    end
    if (hold_left > 0) begin
      eq_ready = 1'b0;
      hold_left--;
    end else begin
      eq_ready = rst_n ? next_ready(eq_ready_mode, eq_ready) : 1'b0;
    end
    if (eq_valid && eq_ready) begin
      take_beat();
      first_counted = 1'b0;
    end
    prev_valid = eq_valid;
    prev_taken = eq_valid && eq_ready;
    prev_data = eq_data;
    prev_tag = port_tag();

    decoder_step();
  end

  // DECODER MODEL
  // WHOLE returns a pass's LLRs once its last beat is taken. LATENCY returns each LLR beat
  // llr_latency cycles after its equalized beat was taken, so with a latency longer than a
  // pass the next pass waits at its first group and then reads right behind the return.
  typedef enum int {DECODER_WHOLE, DECODER_LATENCY} decoder_mode_t;

  decoder_mode_t decoder_mode = DECODER_WHOLE;
  int          llr_latency = 1;
  longint      llr_due[$];             // cycle at which each taken beat's LLR beat is released
  int          llr_pause_beat = -1;    // case_llr beat before which the decoder pauses
  bit          llr_resume = 1'b0;      // ends that pause
  int          llr_queue[$];           // beats of case_llr released for return, -1 for zeros
  int          llr_released[$];        // released in this cycle, offered from the next
  int          llr_next = 0;           // next case_llr beat to release
  bit          llr_from_case = 1'b1;
  int          llr_gap_percent = 0;    // chance of an idle cycle between beats
  longint      llr_returned = 0;
  bit          llr_prev_valid = 1'b0;
  bit          llr_prev_ready = 1'b0;

  task automatic release_llr(input int count);
    if (decoder_mode != DECODER_WHOLE)
      return;
    for (int i = 0; i < count; i++)
      push_llr();
  endtask

  task automatic push_llr();
    if (!llr_from_case) begin
      llr_released.push_back(-1);
    end else begin
      if (llr_next >= case_llr.size())
        error($sformatf("the decoder owes LLR beat %0d, beyond the %0d of case %s", llr_next, case_llr.size(), case_name));
      else
        llr_released.push_back(llr_next);
      llr_next++;
    end
  endtask

  // Called at every clk falling edge after the output side, so a beat taken with eq_last
  // can be answered in the next cycle.
  task automatic decoder_step();
    if (!rst_n) begin
      llr_queue = {};
      llr_released = {};
      llr_due = {};
      llr_valid = 1'b0;
      llr_prev_valid = 1'b0;
      llr_prev_ready = 1'b0;
      return;
    end

    // A beat released by a beat taken at the coming edge is offered one cycle later, as a
    // decoder needs the equalized beat before it can answer.
    while (llr_released.size() != 0)
      llr_queue.push_back(llr_released.pop_front());

    // fixed latency: one LLR beat for each beat of a non-final pass
    if (decoder_mode == DECODER_LATENCY) begin
      if (prev_taken && !prev_tag[6])
        llr_due.push_back(cycle + llr_latency);
      while (llr_due.size() != 0 && llr_due[0] <= cycle) begin
        void'(llr_due.pop_front());
        push_llr();
      end
    end

    if (llr_prev_valid && llr_prev_ready) begin
      void'(llr_queue.pop_front());
      llr_returned++;
      llr_valid = 1'b0;
    end
    if (!llr_valid && llr_queue.size() != 0 && llr_pause_beat >= 0 && llr_queue[0] == llr_pause_beat && !llr_resume) begin
      llr_data = 16'($urandom);
    end else if (!llr_valid && llr_queue.size() != 0 && $urandom_range(99) >= llr_gap_percent) begin
      llr_valid = 1'b1;
      llr_data = llr_queue[0] < 0 ? 16'h0000 : case_llr[llr_queue[0]][15:0];
    end else if (!llr_valid) begin
      llr_data = 16'($urandom);
    end
    llr_prev_valid = llr_valid;
    llr_prev_ready = llr_ready;
  endtask

  // AXI4-LITE MASTER
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  longint      aw_handshakes = 0;
  longint      b_handshakes = 0;
  longint      ar_handshakes = 0;
  longint      r_handshakes = 0;
  longint      last_aw_edge = 0;       // axi_cycle of the edge of the latest handshake
  longint      last_ar_edge = 0;
  int          axi_reset_low = 0;      // axi_clk cycles that axi_rst_n has been low
  int          axi_timeout = 4000;     // axi_clk cycles that one channel may wait

  function automatic bit core_address(input logic [11:0] addr);
    return addr >= 12'h100 && addr <= 12'h1FC;
  endfunction

  // One process serves each channel, so the handshake code is not copied into every caller.
  // A delay of -1 drives the request at the current tick.
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_delay;
  int          write_lag;              // axi_clk cycles from AW to W, -1 for the usual
  bit          write_request = 1'b0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  int          read_delay;
  bit          read_request = 1'b0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int delay = 0, input int lag = -1);
    while (write_busy)
      axi_tick();
    write_busy = 1'b1;
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_delay = delay;
    write_lag = lag;
    write_request = 1'b1;
    wait (!write_request);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input int delay = 0);
    while (read_busy)
      axi_tick();
    read_busy = 1'b1;
    read_addr = addr;
    read_delay = delay;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    read_busy = 1'b0;
  endtask

  initial begin : write_server
    int wait_count;
    int w_delay;
    forever begin
      wait (write_request);
      if (write_delay >= 0) begin
        axi_tick();
        repeat (write_delay) axi_tick();
      end
      if (axi_random_valid)
        repeat ($urandom_range(3)) axi_tick();

      // address and data, possibly one after the other
      w_delay = write_lag >= 0 ? write_lag : axi_random_valid ? $urandom_range(2) : 0;
      s_axi_awaddr = write_addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strb;
      s_axi_wvalid = w_delay == 0;
      wait_count = 0;
      while (!(s_axi_awready && s_axi_wready && s_axi_wvalid)) begin
        axi_tick();
        if (w_delay > 0) begin
          w_delay--;
          s_axi_wvalid = w_delay == 0;
        end
        wait_count++;
        if (wait_count > axi_timeout) begin
          error($sformatf("write to %03h not accepted in %0d axi_clk cycles", write_addr, axi_timeout));
          finish_run();
        end
      end
      axi_tick();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = 12'($urandom);
      s_axi_wdata = $urandom;

      // response, abandoned when an AXI reset comes first
      wait_count = 0;
      while (!(s_axi_bvalid && s_axi_bready) && axi_rst_n) begin
        axi_tick();
        wait_count++;
        if (wait_count > axi_timeout) begin
          error($sformatf("no write response for %03h in %0d axi_clk cycles", write_addr, axi_timeout));
          finish_run();
        end
      end
      write_request = 1'b0;
    end
  end

  initial begin : read_server
    int wait_count;
    forever begin
      wait (read_request);
      if (read_delay >= 0) begin
        axi_tick();
        repeat (read_delay) axi_tick();
      end
      if (axi_random_valid)
        repeat ($urandom_range(3)) axi_tick();
      s_axi_araddr = read_addr;
      s_axi_arvalid = 1'b1;
      wait_count = 0;
      while (!s_axi_arready) begin
        axi_tick();
        wait_count++;
        if (wait_count > axi_timeout) begin
          error($sformatf("read of %03h not accepted in %0d axi_clk cycles", read_addr, axi_timeout));
          finish_run();
        end
      end
      axi_tick();
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 12'($urandom);
      wait_count = 0;
      while (!(s_axi_rvalid && s_axi_rready) && axi_rst_n) begin
        axi_tick();
        wait_count++;
        if (wait_count > axi_timeout) begin
          error($sformatf("no read data for %03h in %0d axi_clk cycles", read_addr, axi_timeout));
          finish_run();
        end
      end
      read_data = s_axi_rdata;
      read_request = 1'b0;
    end
  end

  logic [11:0] check_addr;
  logic [31:0] check_expected;
  string       check_what;
  bit          check_request = 1'b0;

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string what = "");
    while (check_request)
      @(negedge clk);
    check_addr = addr;
    check_expected = expected;
    check_what = what;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  initial begin : register_checker
    logic [31:0] data;
    forever begin
      wait (check_request);
      axi_read(check_addr, data);
      if (data !== check_expected)
        error($sformatf("register %03h%s: expected %08h, got %08h", check_addr, check_what, check_expected, data));
      check_request = 1'b0;
    end
  end

  // Protocol checks a quarter period after the tick, once the master has driven its side
  always @(negedge clk) begin : axi_monitor
    if (!axi_clk) begin
      #(period_ns / 4.0);
      if (!axi_rst_n) begin
        axi_reset_low++;
      end else begin
        axi_reset_low = 0;
      end

      if (axi_reset_low >= 8) begin
        b_handshakes = aw_handshakes;
        r_handshakes = ar_handshakes;
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)
          error($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b not all low",
                          s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
      // rst_n low at the falling edge three clk cycles back was sampled before the axi_clk
      // cycle now ending began, so its readies must be low for core addresses.
      if (core_reset_low >= 4) begin
        if ((s_axi_awready || s_axi_wready) && core_address(s_axi_awaddr))
          error($sformatf("awready %b wready %b for core address %03h during the core reset", s_axi_awready,
                          s_axi_wready, s_axi_awaddr));
        if (s_axi_arready && core_address(s_axi_araddr))
          error($sformatf("arready for core address %03h during the core reset", s_axi_araddr));
      end

      // Handshake rules are judged once the first reset has acted, because a netlist starts
      // from random flop states.
      if (reset_done) begin
        if (s_axi_awready !== s_axi_wready)
          error($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
        if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
          error("awready high without awvalid and wvalid");
        if (s_axi_arready && !s_axi_arvalid)
          error("arready high without arvalid");
        if (s_axi_bvalid && b_handshakes >= aw_handshakes && axi_rst_n && axi_reset_low == 0)
          error("bvalid high with no write outstanding");
        if (s_axi_rvalid && r_handshakes >= ar_handshakes && axi_rst_n && axi_reset_low == 0)
          error("rvalid high with no read outstanding");
        if (s_axi_bvalid && s_axi_bresp != 2'b00)
          error($sformatf("bresp %0d", s_axi_bresp));
        if (s_axi_rvalid && s_axi_rresp != 2'b00)
          error($sformatf("rresp %0d", s_axi_rresp));
      end

      // handshakes at the coming axi_clk edge
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid) begin
        aw_handshakes++;
        last_aw_edge = axi_cycle + 1;
      end
      if (s_axi_bvalid && s_axi_bready)
        b_handshakes++;
      if (s_axi_arvalid && s_axi_arready) begin
        ar_handshakes++;
        last_ar_edge = axi_cycle + 1;
      end
      if (s_axi_rvalid && s_axi_rready)
        r_handshakes++;
    end
  end

  // SAMPLE DRIVER
  bit     random_idle_samples = 1'b0;

  // Drives one run of smp_valid, its first sample in the next cycle
  // Drives one run of smp_valid from the current clk falling edge, so its first sample is
  // taken in the next cycle. The caller must stand at a falling edge.
  task automatic drive_run(input int offset, input int length, input int stored, input int output_sector);
    for (int i = 0; i < length; i++) begin
      smp_valid = 1'b1;
      smp_data = offset >= 0 && case_samples.size() > offset + i ? case_samples[offset + i][23:0] : 24'($urandom);
      if (i == stored - 1 && output_sector >= 0 && output_sector < MAX_SECTORS)
        last_sample_cycle[output_sector] = cycle + 1;
      @(negedge clk);
    end
    smp_valid = 1'b0;
    smp_data = random_idle_samples ? 24'($urandom) : 24'h0;
  endtask

  // Run of random samples, for sectors whose output is not compared
  task automatic drive_random_run(input int length);
    drive_run(-1, length, length, -1);
  endtask

  // CASE PLAYER
  int          extra_spacing = 0;      // added to every spacing of the case
  longint      sec_start_cycle [MAX_SECTORS] = '{default: 0};
  bit          sec_programmed  [MAX_SECTORS] = '{default: 0};
  logic [31:0] watchdog_value = 20000; // LLR_WATCHDOG as last written

  // Slot copy check: once a sector has started, MU and LLR_WATCHDOG are changed to values
  // that no sector of the case uses, and so are the INIT registers when no reload follows.
  // They get their case values back just before the next sector starts, so a sector that
  // read any of them after its first cycle would go wrong.
  bit                copy_check = 1'b0;
  localparam int     RESTORE_LEAD = 60;
  localparam logic [31:0] MU_FOREIGN = 32'h000F0F0F;
  localparam logic [31:0] WATCHDOG_FOREIGN = 32'd1;

  task automatic write_watchdog(input logic [31:0] value);
    axi_write(REG_LLR_WATCHDOG, value);
    watchdog_value = value;
  endtask

  task automatic write_init(input int k);
    for (int i = 0; i < 7; i++)
      axi_write(INIT_ADDR[i], sec_init[k][i]);
  endtask

  task automatic program_sector(input int k);
    if (sec_reload[k])
      write_init(k);
    axi_write(REG_SECTOR_LEN, sec_len[k]);
    axi_write(REG_PASSES, sec_passes[k]);
    axi_write(REG_CTRL, sec_ctrl[k]);
    if (watchdog_value != sec_watchdog[k])
      write_watchdog(sec_watchdog[k]);
    if (sec_reload[k])
      axi_write(REG_COMMAND, 32'h1);
  endtask

  // Register writes between the start of sector k and that of the next one, or -1 after the last
  task automatic program_between(input int k, input int next);
    if (copy_check && sec_reload[k] && (next < 0 || !sec_reload[next]))
      for (int i = 0; i < 7; i++)
        axi_write(INIT_ADDR[i], ~sec_init[k][i]);
    if (next >= 0)
      program_sector(next);
    if (copy_check) begin
      axi_write(REG_MU, MU_FOREIGN);
      write_watchdog(WATCHDOG_FOREIGN);
      if (next >= 0) begin
        while (cycle + 1 + RESTORE_LEAD < sec_start_cycle[k] + sec_spacing[next] + extra_spacing)
          @(negedge clk);
        axi_write(REG_MU, case_mu);
        write_watchdog(sec_watchdog[next]);
      end
    end
    if (next >= 0)
      sec_programmed[next] = 1'b1;
  endtask

  int     play_first;
  int     play_last;
  int     play_base;
  longint play_due;
  bit     play_request = 1'b0;

  // Plays sectors first to last of the loaded case: samples at the case's spacing (plus
  // extra_spacing) and register writes as the case format asks. With first_due set, the
  // first sector has been programmed already and its first sample is taken in cycle
  // first_due. One process plays, so its code is not copied into every caller.
  task automatic play_sectors(input int first, input int last, input int base_seen, input longint first_due = 0);
    while (play_request)
      @(negedge clk);
    play_first = first;
    play_last = last;
    play_base = base_seen;
    play_due = first_due;
    play_request = 1'b1;
    wait (!play_request);
  endtask

  initial begin : player
    forever begin
      wait (play_request);
      play_body(play_first, play_last, play_base, play_due);
      play_request = 1'b0;
    end
  end

  task automatic play_body(input int first, input int last, input int base_seen, input longint first_due);
    longint due;
    for (int k = first; k <= last; k++) begin
      sec_programmed[k] = 1'b0;
      sec_start_cycle[k] = 0;
    end
    if (first_due == 0) begin
      axi_write(REG_MU, case_mu);
      program_sector(first);
    end
    sec_programmed[first] = 1'b1;

    due = first_due != 0 ? first_due : cycle + 4;
    for (int k = first; k <= last; k++) begin
      if (k != first)
        due = sec_start_cycle[k - 1] + sec_spacing[k] + extra_spacing;
      while (cycle + 1 < due || !sec_programmed[k])
        @(negedge clk);
      if (cycle + 1 > due && k != first)
        note($sformatf("sector %0d starts %0d cycles late, waiting for its register writes", k, cycle + 1 - due));
      sec_start_cycle[k] = cycle + 1;
      if (k < last || copy_check)
        fork
          automatic int now = k;
          automatic int next = k < last ? k + 1 : -1;
          begin
            @(negedge clk);
            program_between(now, next);
          end
        join_none
      drive_run(sec_offset[k], sec_run[k], sec_len[k] / 2, sec_good[k] >= 0 ? base_seen + sec_good[k] : -1);
    end
  endtask

  task automatic wait_expected(input longint limit);
    longint start;
    start = cycle;
    while (!expected_done()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d of %0d expected beats taken after %0d cycles", exp_ptr, exp_data.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic check_quiet(input int count);
    repeat (count) begin
      @(negedge clk);
      if (eq_valid)
        error($sformatf("eq_valid high with no beat expected: data %08h, %s", eq_data, tag_text(port_tag())));
    end
  endtask

  task automatic check_counts(input logic [31:0] extra_events = 0);
    check_reg(REG_COUNT_DONE, case_counts[0], " COUNT_DONE");
    check_reg(REG_COUNT_DROPPED, case_counts[1], " COUNT_DROPPED");
    check_reg(REG_COUNT_SHORT, case_counts[2], " COUNT_SHORT");
    check_reg(REG_COUNT_PARITY, case_counts[3], " COUNT_PARITY");
    check_reg(REG_EVENTS, case_counts[4] | extra_events, " EVENTS");
  endtask

  task automatic check_coef(input int good, input string when);
    for (int i = 0; i < 7; i++)
      check_reg(COEF_ADDR[i], case_coef[7 * good + i], $sformatf(" (coefficients after case sector %0d, %s)",
                good_sector[good], when));
  endtask

  // RESETS
  bit reset_done = 1'b0;                // the first reset of the run has ended

  task automatic reset_both(input int length = 16);
    @(negedge clk);
    while (axi_clk)
      @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(2 * length);
    axi_tick();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_done = 1'b1;
    watchdog_value = 20000;
    wait_cycles(8);
  endtask

  // Common start of a run that plays a case from its first sector
  task automatic start_case(input string name);
    if (name != case_name) begin
      error($sformatf("test %s expects case %s, %s was loaded", test_name, name, case_name));
      finish_run();
    end
    reset_both();
    clear_expected();
    expect_case_beats(0, case_eq.size());
  endtask

  task automatic finish_case(input longint limit);
    wait_expected(limit);
    check_quiet(200);
    check_counts();
    check_coef(good_total - 1, "at the end");
  endtask

  // TESTS
  // Per-sector coefficient check. The COEF registers are read after each sector's last pass
  // and compared only when no adapting pass or reload can have touched them before the reads
  // ended (the next sector still in its pass 0 far from its end, or its fill not complete).
  int coef_checked = 0;
  int coef_skipped = 0;

  bit coef_watch_on = 1'b0;

  initial begin : coefficient_watch
    wait (coef_watch_on);
    coef_watch(0, 0);
  end

  task automatic coef_watch(input int base_finals, input int base_seen);
    int          done;
    int          good;
    int          next;
    int          passes_before;
    bit          usable;
    logic [31:0] value [7];
    done = base_finals;
    forever begin
      while (sectors_done == done)
        @(negedge clk);
      done++;
      good = done - base_finals - 1;
      if (good >= good_total - 1)
        continue;
      passes_before = passes_done;
      wait_cycles(32);
      for (int i = 0; i < 7; i++)
        axi_read(COEF_ADDR[i], value[i]);
      next = good_sector[good + 1];
      if (sec_reload[next])
        usable = sectors_seen - base_seen <= good + 1
                 && (sec_start_cycle[next] == 0 || cycle + 4 < sec_start_cycle[next] + sec_len[next] / 2);
      else
        usable = passes_done == passes_before
                 && (sectors_seen - base_seen <= good + 1 || sec_len[next] / 4 - pass_beats > 64);
      if (!usable) begin
        coef_skipped++;
        continue;
      end
      coef_checked++;
      for (int i = 0; i < 7; i++)
        if (value[i] !== case_coef[7 * good + i])
          error($sformatf("register %03h after case sector %0d: expected %08h, got %08h", COEF_ADDR[i],
                          good_sector[good], case_coef[7 * good + i], value[i]));
    end
  endtask

  function automatic int max_pass_beats();
    int most;
    most = 0;
    for (int k = 0; k < sector_total; k++)
      if (sec_passes[k] * sec_len[k] / 4 > most)
        most = sec_passes[k] * sec_len[k] / 4;
    return most;
  endfunction

  // index in llr.hex of the first LLR beat of an output sector
  function automatic int llr_base(input int good);
    int base;
    base = 0;
    for (int g = 0; g < good; g++)
      base += sector_streams(good_sector[g]) * sec_len[good_sector[g]] / 4;
    return base;
  endfunction

  function automatic logic [31:0] init_default(input int i);
    logic [31:0] value [7] = '{32'h00004040, 32'h00004000, 32'h00004000, 32'h00000020, 32'h0, 32'h00000020, 32'h0};
    return value[i];
  endfunction

  // The coefficient state that a reload or core reset makes of INIT register values
  function automatic logic [31:0] coef_of_init(input int i, input logic [31:0] value);
    if (i == 4 || i == 6)
      return value & TAPS_HIGH_MASK;
    if (i == 0 || i == 1 || i == 2)
      return value & 32'h0000FFFF;
    return value;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    cycle_limit = 100000;
    start_case("workload");
    if (sector_total < 3)
      error($sformatf("workload case holds %0d sectors, three are needed", sector_total));
    for (int k = 0; k < sector_total; k++)
      if (sec_len[k] != FULL_LEN || sec_passes[k] != 2 || sec_run[k] != FULL_LEN / 2 || (k > 0 && sec_spacing[k] != 18700))
        error($sformatf("workload sector %0d is not a full-length sector at the minimum spacing", k));
    coef_watch_on = 1'b1;
    play_sectors(0, sector_total - 1, 0);
    finish_case(60000);
    note($sformatf("%0d full-length passes measured, coefficients checked after %0d sectors, %0d skipped",
                   pass_cycles_count, coef_checked, coef_skipped));
    if (pass_cycles_count == 0) begin
      error("no full-length pass was measured");
    end else begin
      $display("FIGURE pass_cycles %0d", pass_cycles_max);
      if (pass_cycles_max > 9300)
        error($sformatf("a full-length pass took %0d cycles, the specification allows 9,300", pass_cycles_max));
    end
  endtask

  // BACKPRESSURE
  bit traffic_stop = 1'b0;

  // Decoder latencies. The longest exceeds a pass of the short case at the slowest eq_ready,
  // so the next pass waits at its first group and then reads each LLR word as soon as it is
  // complete, and the middle ones give other offsets between the reads and the returns.
  localparam int LONG_LATENCY = 300;
  localparam int LATENCIES [4] = '{1, LONG_LATENCY, 80, 120};

  task automatic vary_readies();
    int phase;
    phase = 0;
    while (!traffic_stop) begin
      case (phase % 5)
        0: begin eq_ready_mode = READY_TOGGLE; ready_percent = 50; end
        1: begin eq_ready_mode = READY_RANDOM; ready_percent = 50; end
        2: begin eq_ready_mode = READY_RANDOM; ready_percent = 85; end
        3: begin eq_ready_mode = READY_RANDOM; ready_percent = 30; end
        default: begin eq_ready_mode = READY_HIGH; end
      endcase
      bready_mode = phase % 2 == 0 ? READY_TOGGLE : READY_RANDOM;
      rready_mode = phase % 2 == 0 ? READY_TOGGLE : READY_RANDOM;
      llr_gap_percent = 10 * (phase % 4);
      llr_latency = LATENCIES[(phase / 4) % 4];
      phase++;
      wait_cycles(701);
    end
    eq_ready_mode = READY_HIGH;
  endtask

  task automatic register_traffic();
    logic [31:0] data;
    logic [31:0] value;
    while (!traffic_stop) begin
      check_reg(REG_ID, 32'h54455131);
      value = $urandom & 32'h3F;
      axi_write(REG_IRQ_ENABLE, value);
      check_reg(REG_IRQ_ENABLE, value);
      axi_read(REG_STATUS, data);
      axi_read(REG_COUNT_DONE, data);
      check_reg(REG_MU, case_mu);
    end
    axi_write(REG_IRQ_ENABLE, 0);
  endtask

  task automatic test_backpressure();
    cycle_limit = 400000;
    start_case("short");
    axi_random_valid = 1'b1;
    decoder_mode = DECODER_LATENCY;
    random_idle_samples = 1'b1;
    extra_spacing = 4 * max_pass_beats() + 200 + LONG_LATENCY;
    fork
      vary_readies();
      register_traffic();
    join_none
    play_sectors(0, sector_total - 1, 0);
    wait_expected(cycle_limit);
    traffic_stop = 1'b1;
    wait_cycles(2000);
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    check_quiet(200);
    check_counts();
    check_coef(good_total - 1, "at the end");
    note($sformatf("%0d beats and %0d LLR beats under backpressure, %0d writes, %0d reads", beats_taken, llr_returned,
                   aw_handshakes, ar_handshakes));
  endtask

  // LONG BACKPRESSURE
  // Case sector 0 of the workload, full length, with eq_ready random through both passes.
  // The group counter of a pass must hold its value in every stall, so the pipeline has to
  // stall at high group numbers too, which the short sectors of the backpressure run never
  // reach. A stretch of beats that takes IN_FLIGHT cycles more than it has beats shows a
  // stall while its own groups entered, because no more groups than that can be ahead of
  // the beats taken. Every stretch of each pass is checked for it.
  localparam int LONG_READY_PERCENT = 70;
  localparam int STRETCH_BEATS = 1024;
  localparam int IN_FLIGHT = 64;       // above the output FIFO, its port register and the loop

  task automatic test_long_backpressure();
    int     beats;
    int     first;
    int     last;
    longint limit;
    longint span;
    start_case("workload");
    beats = sec_len[0] / 4;
    if (good_total < 2 || good_sector[0] != 0 || sec_len[0] != FULL_LEN || sec_passes[0] < 2) begin
      error("long_backpressure needs a workload case whose sector 0 is a good full-length sector of two passes");
      finish_run();
    end
    limit = 3 * (sec_run[0] + sec_passes[0] * (beats + 100));
    cycle_limit = cycle + limit + 20000;
    clear_expected();
    expect_case_beats(0, good_beat[1]);

    eq_ready_mode = READY_RANDOM;
    ready_percent = LONG_READY_PERCENT;
    keep_take_cycles = 1'b1;
    play_sectors(0, 0, 0);
    wait_expected(limit);
    eq_ready_mode = READY_HIGH;
    check_quiet(200);
    check_reg(REG_COUNT_DONE, 1, " COUNT_DONE");
    check_reg(REG_COUNT_DROPPED, 0, " COUNT_DROPPED");
    check_reg(REG_COUNT_SHORT, 0, " COUNT_SHORT");
    check_reg(REG_COUNT_PARITY, 0, " COUNT_PARITY");
    check_reg(REG_EVENTS, EV_DONE, " EVENTS");
    check_reg(REG_STATUS, 0, " STATUS at the end");
    check_coef(0, "under backpressure");

    // stalls all through each pass
    if (take_cycles.size() != sec_passes[0] * beats) begin
      error($sformatf("%0d beats taken, %0d expected", take_cycles.size(), sec_passes[0] * beats));
      finish_run();
    end
    for (int p = 0; p < sec_passes[0]; p++) begin
      for (first = 0; first < beats - IN_FLIGHT; first += STRETCH_BEATS) begin
        last = first + STRETCH_BEATS - 1 < beats - IN_FLIGHT ? first + STRETCH_BEATS - 1 : beats - IN_FLIGHT;
        span = take_cycles[p * beats + last] - take_cycles[p * beats + first];
        if (span <= last - first + IN_FLIGHT)
          error($sformatf("pass %0d: beats %0d to %0d taken in %0d cycles, too few to show a stall", p, first, last,
                          span));
      end
    end
    note($sformatf("%0d beats of a full-length sector in %0d cycles with eq_ready high %0d%% of the time",
                   take_cycles.size(), take_cycles[take_cycles.size() - 1] - take_cycles[0], LONG_READY_PERCENT));
  endtask

  // REGISTERS
  task automatic write_check(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] expected,
                             input logic [3:0] strb = 4'hF);
    axi_write(addr, data, strb);
    check_reg(addr, expected, $sformatf(" after writing %08h with strobes %b", data, strb));
  endtask

  // Sector of length 8 (4 sample cycles) and one pass, whose beats are not compared
  task automatic small_sector(input int run);
    @(negedge clk);
    drive_random_run(run);
    wait_cycles(4);
  endtask

  task automatic arm_short();
    axi_write(REG_COUNT_SHORT, 0);
    axi_write(REG_EVENTS, EV_SHORT);
    small_sector(1);
    wait_cycles(40);
  endtask

  // A clear at the edge of the increment leaves 1, so the outcomes over later and later
  // clears must run 1 ... 1 0 ... 0.
  task automatic sweep_clear(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask,
                             input string name);
    int          outcome[$];
    logic [31:0] value;
    string       text;
    bit          fell;
    int          write_ticks;
    int          run_wait;
    for (int d = 0; d < 40; d++) begin
      axi_write(REG_COUNT_SHORT, 0);
      axi_write(REG_EVENTS, EV_SHORT);
      check_reg(addr, 0, {" before a clear sweep step of ", name});
      axi_tick();
      // the clear write starts d - 24 cycles after the run's only sample
      write_ticks = d > 24 ? (d - 23) / 2 : 0;
      run_wait = 2 * write_ticks - (d - 24);
      fork
        begin
          repeat (run_wait) @(negedge clk);
          drive_random_run(1);
        end
        begin
          repeat (write_ticks) axi_tick();
          axi_write(addr, data, 4'hF, -1);
        end
      join
      wait_cycles(40);
      axi_read(addr, value);
      outcome.push_back((value & mask) != 0);
    end
    text = "";
    fell = 1'b0;
    foreach (outcome[i]) begin
      text = {text, outcome[i] ? "1" : "0"};
      if (outcome[i] == 0)
        fell = 1'b1;
      else if (fell)
        error($sformatf("%s: a later clear left the bit set after an earlier one cleared it (%s)", name, text));
    end
    note($sformatf("%s clear against increment, outcomes by clear time: %s", name, text));
    if (outcome[0] != 1 || outcome[outcome.size() - 1] != 0)
      error($sformatf("%s: the sweep did not cross the event (%s)", name, text));
  endtask

  // A read and a write of one register started together, then one or two ticks apart
  task automatic collide(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] old_value,
                         input logic [31:0] new_value, input int offset, input string name, inout int same_edge);
    logic [31:0] value;
    fork
      axi_write(addr, data, 4'hF, offset > 0 ? offset : 0);
      axi_read(addr, value, offset < 0 ? -offset : 0);
    join
    if (last_ar_edge == last_aw_edge)
      same_edge++;
    if (last_ar_edge <= last_aw_edge && value !== old_value)
      error($sformatf("%s: read at edge %0d, write at %0d: expected the value before, %08h, got %08h", name,
                      last_ar_edge, last_aw_edge, old_value, value));
    if (last_ar_edge > last_aw_edge && value !== new_value)
      error($sformatf("%s: read at edge %0d after the write at %0d: expected %08h, got %08h", name, last_ar_edge,
                      last_aw_edge, new_value, value));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value [7];
    int          same_edge;
    longint      returned;
    logic [31:0] old_value;
    logic [31:0] pattern;
    logic [31:0] lanes;
    logic [11:0] rw_addr [11] = '{REG_CTRL, REG_MU, REG_LLR_WATCHDOG, REG_IRQ_ENABLE, REG_INIT_GAIN, REG_INIT_DELAY_A,
                                  REG_INIT_DELAY_B, REG_INIT_TAPS_A0, REG_INIT_TAPS_A1, REG_INIT_TAPS_B0,
                                  REG_INIT_TAPS_B1};
    logic [31:0] rw_mask [11] = '{32'h0000010F, 32'h000F0F0F, 32'h000FFFFF, 32'h0000003F, 32'h0000FFFF, 32'h0000FFFF,
                                  32'h0000FFFF, 32'hFFFFFFFF, TAPS_HIGH_MASK, 32'hFFFFFFFF, TAPS_HIGH_MASK};
    logic [11:0] unmapped [13] = '{12'h01C, 12'h02C, 12'h040, 12'h0FC, 12'h10C, 12'h124, 12'h13C, 12'h14C, 12'h160,
                                   12'h1FC, 12'h200, 12'h800, 12'hFFC};
    cycle_limit = 60000;
    check_data = 1'b0;
    llr_from_case = 1'b0;
    reset_both();

    // reset values
    check_reg(REG_ID, 32'h54455131, " ID");
    check_reg(REG_CTRL, 32'h0000000E, " CTRL");
    check_reg(REG_SECTOR_LEN, 36800, " SECTOR_LEN");
    check_reg(REG_PASSES, 2, " PASSES");
    check_reg(REG_MU, 32'h00040404, " MU");
    check_reg(REG_LLR_WATCHDOG, 20000, " LLR_WATCHDOG");
    check_reg(REG_IRQ_ENABLE, 0, " IRQ_ENABLE");
    for (int i = 0; i < 7; i++)
      check_reg(INIT_ADDR[i], init_default(i), " INIT");
    check_reg(REG_STATUS, 0, " STATUS");
    check_reg(REG_EVENTS, 0, " EVENTS");
    check_reg(REG_COMMAND, 0, " COMMAND");
    for (logic [11:0] a = REG_COUNT_DONE; a <= REG_COUNT_PARITY; a += 4)
      check_reg(a, 0, " counter");
    for (int i = 0; i < 7; i++)
      check_reg(COEF_ADDR[i], init_default(i), " COEF");
    if (irq)
      error("irq high after reset");

    // read and write
    write_check(REG_CTRL, 32'hFFFFFFFF, 32'h0000010F);
    write_check(REG_CTRL, 32'h00000000, 32'h00000000);
    write_check(REG_MU, 32'hFFFFFFFF, 32'h000F0F0F);
    write_check(REG_MU, 32'h00050A03, 32'h00050A03);
    write_check(REG_LLR_WATCHDOG, 32'hFFFFFFFF, 32'h000FFFFF);
    write_check(REG_LLR_WATCHDOG, 32'h00012345, 32'h00012345);
    write_check(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h0000003F);
    write_check(REG_IRQ_ENABLE, 32'h00000000, 32'h00000000);
    write_check(REG_INIT_GAIN, 32'hFFFFFFFF, 32'h0000FFFF);
    write_check(REG_INIT_DELAY_A, 32'hFFFFFFFF, 32'h0000FFFF);
    write_check(REG_INIT_DELAY_B, 32'hFFFF1234, 32'h00001234);
    write_check(REG_INIT_TAPS_A0, 32'hA5C3E1F7, 32'hA5C3E1F7);
    write_check(REG_INIT_TAPS_B0, 32'h5A3C1E7F, 32'h5A3C1E7F);

    // taps at and above NUM_TAPS
    write_check(REG_INIT_TAPS_A1, 32'hFFFFFFFF, TAPS_HIGH_MASK);
    write_check(REG_INIT_TAPS_B1, 32'h8181C3C3, 32'h8181C3C3 & TAPS_HIGH_MASK);

    // clamping
    write_check(REG_SECTOR_LEN, 0, 4);
    write_check(REG_SECTOR_LEN, 3, 4);
    write_check(REG_SECTOR_LEN, 7, 4);
    write_check(REG_SECTOR_LEN, 8, 8);
    write_check(REG_SECTOR_LEN, 36799, 36796);
    write_check(REG_SECTOR_LEN, 36800, 36800);
    write_check(REG_SECTOR_LEN, 36803, 36800);
    write_check(REG_SECTOR_LEN, 32'h0000FFFF, 36800);
    write_check(REG_SECTOR_LEN, 32'hFFFF2345, 32'h2344);
    write_check(REG_SECTOR_LEN, 32'h00010006, 4);

    // SECTOR_LEN bit 14 replaced by a later write
    write_check(REG_SECTOR_LEN, 20000, 20000);
    write_check(REG_SECTOR_LEN, 8, 8);
    write_check(REG_SECTOR_LEN, 16384, 16384);
    write_check(REG_SECTOR_LEN, 36800, 36800);
    write_check(REG_SECTOR_LEN, 20000, 20000);
    write_check(REG_SECTOR_LEN, 32'h00000000, 32, 4'b0010);
    write_check(REG_SECTOR_LEN, 20000, 20000);
    write_check(REG_SECTOR_LEN, 32'hFFFF0000, 32, 4'b1110);
    write_check(REG_PASSES, 0, 1);
    write_check(REG_PASSES, 1, 1);
    write_check(REG_PASSES, 3, 3);
    write_check(REG_PASSES, 4, 4);
    write_check(REG_PASSES, 5, 4);
    write_check(REG_PASSES, 7, 4);
    write_check(REG_PASSES, 32'hFFFFFFF8, 1);
    write_check(REG_PASSES, 32'h0000000A, 2);

    // byte strobes
    write_check(REG_INIT_TAPS_A0, 32'h11223344, 32'h11223344);
    write_check(REG_INIT_TAPS_A0, 32'hAABBCCDD, 32'h11BB3344, 4'b0100);
    write_check(REG_INIT_TAPS_A0, 32'hAABBCCDD, 32'hAABB33DD, 4'b1001);
    write_check(REG_INIT_TAPS_A0, 32'h00000000, 32'hAABB33DD, 4'b0000);
    write_check(REG_INIT_TAPS_A0, 32'h00000000, 32'hAABB0000, 4'b0011);
    write_check(REG_CTRL, 32'hFFFFFFFF, 32'h0000000F, 4'b0001);
    write_check(REG_CTRL, 32'h00000000, 32'h00000000, 4'b0001);
    write_check(REG_CTRL, 32'hFFFFFFFF, 32'h00000100, 4'b0010);
    write_check(REG_CTRL, 32'h00000000, 32'h00000100, 4'b1101);
    write_check(REG_MU, 32'h00090000, 32'h00090A03, 4'b0100);
    write_check(REG_LLR_WATCHDOG, 32'h00070000, 32'h00072345, 4'b0100);

    // unmapped addresses and ignored low address bits
    foreach (unmapped[i])
      write_check(unmapped[i], 32'hFFFFFFFF, 0);
    check_reg(12'h003, 32'h54455131, " ID at byte address 3");
    axi_write(12'h00E, 3);
    check_reg(REG_PASSES, 3, " PASSES written at byte address 00E");
    check_reg(REG_CTRL, 32'h00000100, " CTRL after the unmapped writes");
    check_reg(REG_INIT_TAPS_A0, 32'hAABB0000, " INIT_TAPS_A0 after the unmapped writes");
    check_reg(REG_COMMAND, 0, " COMMAND");

    // A core reset loads the coefficient state from the INIT registers
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(8);
    check_reg(REG_COEF_GAIN, 32'h0000FFFF, " COEF_GAIN after a core reset");
    check_reg(12'h144, 32'h0000FFFF, " COEF_DELAY_A after a core reset");
    check_reg(12'h148, 32'h00001234, " COEF_DELAY_B after a core reset");
    check_reg(12'h150, 32'hAABB0000, " COEF_TAPS_A0 after a core reset");
    check_reg(12'h154, TAPS_HIGH_MASK, " COEF_TAPS_A1 after a core reset");
    check_reg(12'h158, 32'h5A3C1E7F, " COEF_TAPS_B0 after a core reset");
    check_reg(12'h15C, 32'h8181C3C3 & TAPS_HIGH_MASK, " COEF_TAPS_B1 after a core reset");

    // small sectors: length 8, one pass
    axi_write(REG_CTRL, 32'h00000001);
    axi_write(REG_SECTOR_LEN, 8);
    axi_write(REG_PASSES, 1);

    // a reload acts at the reloading sector's pass 0
    for (int i = 0; i < 7; i++) begin
      value[i] = $urandom;
      axi_write(INIT_ADDR[i], value[i]);
    end
    axi_write(REG_COMMAND, 1);
    check_reg(REG_STATUS, 32'h20, " STATUS with a reload pending");
    small_sector(4);
    wait_cycles(100);
    check_reg(REG_STATUS, 0, " STATUS after the reloading sector");
    for (int i = 0; i < 7; i++)
      check_reg(COEF_ADDR[i], coef_of_init(i, value[i]), " COEF after a reload");
    check_reg(REG_COUNT_DONE, 1, " COUNT_DONE");
    check_reg(REG_EVENTS, EV_DONE, " EVENTS after one sector");

    // back-to-back writes to COMMAND each act once
    axi_write(REG_COMMAND, 1);
    axi_write(REG_COMMAND, 1);
    check_reg(REG_STATUS, 32'h20, " STATUS after two writes to COMMAND");
    small_sector(1);
    check_reg(REG_STATUS, 0, " STATUS once a sector took the reload");
    axi_write(REG_COMMAND, 1);
    axi_write(REG_COMMAND, 1);
    axi_write(REG_COMMAND, 1);
    check_reg(REG_STATUS, 32'h20, " STATUS after three writes to COMMAND");
    axi_write(REG_COMMAND, 0);
    check_reg(REG_STATUS, 32'h20, " STATUS after writing 0 to COMMAND");
    small_sector(1);
    check_reg(REG_COUNT_SHORT, 2, " COUNT_SHORT after two short runs");

    // events, W1C and strobes, irq
    small_sector(6);
    wait_cycles(100);
    check_reg(REG_EVENTS, EV_DONE | EV_SHORT | EV_LONG, " EVENTS after short and long runs");
    check_reg(REG_COUNT_DONE, 2, " COUNT_DONE");
    axi_write(REG_IRQ_ENABLE, EV_LONG);
    wait_cycles(8);
    if (!irq)
      error("irq low with LONG set and enabled");
    write_check(REG_EVENTS, EV_LONG, EV_DONE | EV_SHORT | EV_LONG, 4'b1110);
    write_check(REG_EVENTS, 32'h00000000, EV_DONE | EV_SHORT | EV_LONG);
    write_check(REG_EVENTS, EV_LONG, EV_DONE | EV_SHORT, 4'b0001);
    wait_cycles(8);
    if (irq)
      error("irq high after LONG was cleared");
    write_check(REG_EVENTS, EV_DONE | EV_SHORT, 0);

    // counters clear on a write with any strobe set
    write_check(REG_COUNT_SHORT, 32'hFFFFFFFF, 2, 4'b0000);
    write_check(REG_COUNT_SHORT, 32'h00000000, 0, 4'b1000);
    write_check(REG_COUNT_DONE, 32'h00000005, 0, 4'b0001);
    check_reg(REG_COUNT_DROPPED, 0, " COUNT_DROPPED");

    // read and write of one register at one edge, then at later edges
    same_edge = 0;
    for (int offset = -1; offset <= 2; offset++) begin
      axi_write(REG_INIT_TAPS_B0, 32'h01020304);
      collide(REG_INIT_TAPS_B0, 32'hF0E0D0C0, 32'h01020304, 32'hF0E0D0C0, offset, "INIT_TAPS_B0", same_edge);
      arm_short();
      collide(REG_COUNT_SHORT, 0, 1, 0, offset, "COUNT_SHORT", same_edge);
      arm_short();
      collide(REG_EVENTS, EV_SHORT, EV_SHORT, 0, offset, "EVENTS", same_edge);
    end
    note($sformatf("%0d read and write pairs met at one edge", same_edge));
    if (same_edge == 0)
      error("no read and write of one register met at one edge");

    // clears against increments and new events
    axi_write(REG_EVENTS, 32'h3F);
    sweep_clear(REG_COUNT_SHORT, 0, 32'hFFFF, "COUNT_SHORT");
    sweep_clear(REG_EVENTS, EV_SHORT, EV_SHORT, "EVENTS.SHORT");

    // Slot states with the output stalled, and a dropped sector that leaves the reload
    // pending. The sectors are longer than the output FIFO, so a stalled one keeps its slot.
    axi_write(REG_EVENTS, 32'h3F);
    axi_write(REG_COUNT_DONE, 0);
    axi_write(REG_SECTOR_LEN, 400);
    eq_ready_mode = READY_LOW;
    small_sector(200);
    small_sector(200);
    wait_cycles(40);
    check_reg(REG_STATUS, 32'h1B, " STATUS with slot 0 iterating and slot 1 full");
    axi_write(REG_COMMAND, 1);
    small_sector(200);
    wait_cycles(40);
    check_reg(REG_STATUS, 32'h3B, " STATUS after a dropped sector, reload still pending");
    check_reg(REG_COUNT_DROPPED, 1, " COUNT_DROPPED");
    check_reg(REG_EVENTS, EV_DROPPED, " EVENTS after a dropped sector");
    eq_ready_mode = READY_HIGH;
    wait_cycles(600);
    check_reg(REG_COUNT_DONE, 2, " COUNT_DONE once the stalled sectors finished");
    check_reg(REG_STATUS, 32'h20, " STATUS with both slots free and the reload pending");
    small_sector(200);
    wait_cycles(400);
    check_reg(REG_STATUS, 0, " STATUS once a sector took the reload");
    check_reg(REG_COUNT_DONE, 3, " COUNT_DONE");

    // every byte strobe pattern on every register without a clamp
    for (int r = 0; r < 11; r++) begin
      for (int strb = 0; strb < 16; strb++) begin
        old_value = $urandom & rw_mask[r];
        axi_write(rw_addr[r], old_value);
        pattern = $urandom;
        lanes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
        write_check(rw_addr[r], pattern, (old_value & ~lanes | pattern & lanes) & rw_mask[r], 4'(strb));
      end
    end
    axi_write(REG_CTRL, 32'h00000001);

    // LLR beats with no sector are taken and discarded
    returned = llr_returned;
    repeat (3) llr_queue.push_back(-1);
    wait_cycles(50);
    if (llr_returned != returned + 3)
      error($sformatf("%0d of 3 LLR beats taken with no sector", llr_returned - returned));
  endtask

  // generous length of a case in cycles, for watchdogs
  function automatic longint case_cycles();
    longint total;
    total = 0;
    for (int k = 0; k < sector_total; k++)
      total += sec_spacing[k] + extra_spacing + sec_run[k] + sec_passes[k] * (sec_len[k] / 4 + 100);
    return total + 5000;
  endfunction

  task automatic wait_finals(input int count, input longint limit);
    longint start;
    start = cycle;
    while (finals_done < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        error($sformatf("only %0d sectors finished after %0d cycles, %0d expected", finals_done, limit, count));
        finish_run();
      end
    end
  endtask

  task automatic check_reset_values();
    check_reg(REG_CTRL, 32'h0000000E, " CTRL after the AXI reset");
    check_reg(REG_SECTOR_LEN, 36800, " SECTOR_LEN after the AXI reset");
    check_reg(REG_PASSES, 2, " PASSES after the AXI reset");
    check_reg(REG_IRQ_ENABLE, 0, " IRQ_ENABLE after the AXI reset");
    for (int i = 0; i < 7; i++)
      check_reg(INIT_ADDR[i], init_default(i), " INIT after the AXI reset");
  endtask

  // CORE RESET
  // Configuration for case sector 0, and the coefficients it starts from in the INIT
  // registers, so that a core reset followed by that sector replays the case.
  task automatic prepare_replay();
    axi_write(REG_SECTOR_LEN, sec_len[0]);
    axi_write(REG_PASSES, sec_passes[0]);
    axi_write(REG_CTRL, sec_ctrl[0]);
    for (int i = 0; i < 7; i++)
      axi_write(INIT_ADDR[i], sec_reload[0] ? sec_init[0][i] : init_default(i));
  endtask

  // Releases rst_n at the current falling edge, which must precede an axi_clk rising edge,
  // with case sector 0's first sample taken in the same cycle.
  task automatic release_with_replay(input int last);
    clear_expected();
    expect_case_beats(0, case_eq.size());
    llr_next = 0;
    fork
      automatic int base = sectors_seen;
      automatic longint due = cycle + 1;
      play_sectors(0, last, base, due);
    join_none
    rst_n = 1'b1;
    eq_ready_mode = READY_HIGH;
  endtask

  task automatic wait_beats(input int count, input longint limit);
    longint start;
    start = cycle;
    while (exp_ptr < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        error($sformatf("%0d beats taken after %0d cycles, waiting for %0d", exp_ptr, limit, count));
        finish_run();
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    longint      reset_start;
    bit          pending_done;
    start_case("short");
    cycle_limit = cycle + 4 * case_cycles() + 20000;
    if (good_total < 2 || sec_good[0] != 0 || sec_good[1] != 1) begin
      error("core_reset needs a case whose first two sectors are good");
      finish_run();
    end

    // first reset: output stalled, a write to a core address waits through it
    play_sectors(0, 1, 0);
    wait_beats(good_beat[1] + 1, case_cycles());
    eq_ready_mode = READY_LOW;
    wait_cycles(64);
    if (!eq_valid)
      error("no beat waiting at the stalled output before the core reset");
    prepare_replay();
    axi_tick();
    rst_n = 1'b0;
    reset_start = cycle;
    drive_random_run(30);
    pending_done = 1'b0;
    fork
      begin
        axi_write(REG_EVENTS, 32'h3F);
        pending_done = 1'b1;
      end
    join_none
    check_reg(REG_ID, 32'h54455131, " during the core reset");
    check_reg(REG_SECTOR_LEN, sec_len[0], " during the core reset");
    check_reg(REG_MU, case_mu, " during the core reset");
    check_reg(REG_INIT_GAIN, sec_reload[0] ? sec_init[0][0] : init_default(0), " during the core reset");
    if (rst_n)
      error("AXI-domain reads not finished within the core reset");
    while (cycle < reset_start + 120)
      @(negedge clk);
    if (pending_done)
      error("write to EVENTS finished during the core reset");
    axi_tick();
    release_with_replay(1);
    axi_read(REG_COUNT_DONE, data, -1);
    if (data !== 0)
      error($sformatf("COUNT_DONE read in the first cycle after the core reset: expected 0, got %08h", data));
    while (!pending_done)
      @(negedge clk);

    // second reset: output flowing and LLRs returning, a read of a core address waits through it
    if (sec_passes[1] >= 2)
      wait_beats(good_beat[1] + sec_len[good_sector[1]] / 4 + 2, case_cycles());
    else
      wait_beats(good_beat[1] + 1, case_cycles());
    prepare_replay();
    axi_tick();
    rst_n = 1'b0;
    reset_start = cycle;
    wait_cycles(10);
    pending_done = 1'b0;
    fork
      begin
        logic [31:0] count;
        axi_read(REG_COUNT_DONE, count);
        pending_done = 1'b1;
        if (count !== 0)
          error($sformatf("COUNT_DONE read across the core reset: expected 0, got %08h", count));
      end
    join_none
    axi_write(REG_LLR_WATCHDOG, 19999);
    axi_write(REG_IRQ_ENABLE, 0);
    if (rst_n)
      error("AXI-domain writes not finished within the core reset");
    while (cycle < reset_start + 100)
      @(negedge clk);
    if (pending_done)
      error("read of COUNT_DONE finished during the core reset");
    axi_tick();
    release_with_replay(sector_total - 1);
    axi_write(REG_COUNT_SHORT, 0, 4'hF, -1);
    while (!pending_done)
      @(negedge clk);
    check_reg(REG_LLR_WATCHDOG, 19999, " written during the core reset");
    finish_case(case_cycles());
    commands_across_reset();
  endtask

  // Resets across a reload command: AW first, then rst_n falls one to four clk cycles later,
  // and W comes zero to two axi_clk cycles after AW. The AXI monitor checks the readies. A
  // command accepted before the reset is cleared by it, and one held through it must be
  // served after it and act, so the last one loads INIT values written after its reset into
  // the next sector.
  task automatic commands_across_reset();
    logic [31:0] value [7];
    longint      release_edge;
    longint      last_allowed;
    bit          command_done;
    bit          last_held;
    int          held;
    check_data = 1'b0;
    axi_write(REG_SECTOR_LEN, 8);
    axi_write(REG_PASSES, 1);
    axi_write(REG_CTRL, 32'h00000001);
    held = 0;
    for (int lag = 0; lag <= 2; lag++) begin
      for (int fall = 1; fall <= 4; fall++) begin
        wait_cycles(40);
        command_done = 1'b0;
        axi_tick();
        fork
          begin
            axi_write(REG_COMMAND, 32'h1, 4'hF, -1, lag);
            command_done = 1'b1;
          end
        join_none
        repeat (fall) @(negedge clk);
        rst_n = 1'b0;
        last_allowed = axi_clk ? axi_cycle + 1 : axi_cycle + 2;
        repeat (10) axi_tick();
        rst_n = 1'b1;
        release_edge = axi_cycle + 1;
        while (!command_done && axi_cycle < release_edge + 40)
          axi_tick();
        last_held = 1'b0;
        if (!command_done) begin
          error($sformatf("command (W %0d axi_clk cycles after AW, rst_n %0d clk cycles after AW) not served within 40 axi_clk cycles of the reset's end",
                          lag, fall));
        end else if (last_aw_edge >= release_edge) begin
          held++;
          last_held = 1'b1;
          check_reg(REG_STATUS, 32'h20, $sformatf(" after a command held through the core reset (W lag %0d, rst_n %0d)",
                    lag, fall));
        end else begin
          if (last_aw_edge > last_allowed)
            error($sformatf("command (W lag %0d, rst_n %0d) accepted at axi_clk edge %0d during the core reset, the last edge allowed was %0d",
                            lag, fall, last_aw_edge, last_allowed));
          check_reg(REG_STATUS, 0, $sformatf(" after a command accepted before the core reset (W lag %0d, rst_n %0d)",
                    lag, fall));
        end
      end
    end
    note($sformatf("%0d of 12 commands held through the core reset", held));
    if (held == 0)
      error("no command was held through the core reset");

    // the next sector reloads from INIT values written after the last reset
    if (!last_held)
      axi_write(REG_COMMAND, 32'h1);
    for (int i = 0; i < 7; i++) begin
      value[i] = $urandom;
      axi_write(INIT_ADDR[i], value[i]);
    end
    small_sector(4);
    wait_cycles(100);
    check_reg(REG_STATUS, 0, " STATUS after the sector that took the held reload");
    for (int i = 0; i < 7; i++)
      check_reg(COEF_ADDR[i], coef_of_init(i, value[i]), " COEF after the sector that took the held reload");
  endtask

  // AXI RESET
  task automatic test_axi_reset();
    logic [31:0] data;
    bit          player_done;
    bit          write_done;
    bit          read_done;
    start_case("short");
    cycle_limit = cycle + 2 * case_cycles() + 20000;
    if (good_total < 3 || sec_good[0] != 0 || sec_good[1] != 1) begin
      error("axi_reset needs a case with three good sectors, the first two at its start");
      finish_run();
    end
    if (!sec_reload[1] || sec_init[1][0] == init_default(0) || case_mu == 32'h00040404)
      error("axi_reset needs a case MU and INIT values for sector 1 that differ from the reset values");

    // Sector 0 done with irq high, sector 1 filling with its own INIT values, MU and a reload.
    // The AXI reset, a new MU and a tiny LLR_WATCHDOG that follow must not reach sector 1,
    // whose pass 0 starts after the reset. A counter clear and a W1C write before
    // sector 0 ends leave their toggles flipped, so a toggle that acted on the AXI reset
    // would clear COUNT_DONE or EVENTS.DONE.
    play_sectors(0, 0, 0);
    axi_write(REG_COUNT_DONE, 0);
    axi_write(REG_EVENTS, EV_DONE);
    check_reg(REG_COUNT_DONE, 0, " before sector 0 is done");
    axi_write(REG_IRQ_ENABLE, EV_DONE);
    wait_finals(1, case_cycles());
    wait_cycles(20);
    if (!irq)
      error("irq low with DONE set and enabled");
    player_done = 1'b0;
    fork
      begin
        play_sectors(1, 1, 0);
        player_done = 1'b1;
      end
    join_none
    while (sec_start_cycle[1] == 0 || cycle < sec_start_cycle[1] + 2)
      @(negedge clk);

    // A write response and read data wait at the port when the AXI reset comes, and are
    // abandoned with it.
    bready_mode = READY_LOW;
    rready_mode = READY_LOW;
    fork
      axi_write(REG_IRQ_ENABLE, EV_DONE);
      axi_read(REG_CTRL, data);
    join_none
    while (!(s_axi_bvalid && s_axi_rvalid))
      axi_tick();
    repeat (2) axi_tick();

    // AXI reset of 20 axi_clk cycles, with a write and a read waiting through it
    axi_rst_n = 1'b0;
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    repeat (2) axi_tick();
    write_done = 1'b0;
    read_done = 1'b0;
    fork
      begin
        axi_write(REG_MU, MU_FOREIGN);
        write_done = 1'b1;
      end
      begin
        logic [31:0] id;
        axi_read(REG_ID, id);
        read_done = 1'b1;
        if (id !== 32'h54455131)
          error($sformatf("ID read across the AXI reset: got %08h", id));
      end
    join_none
    repeat (18) axi_tick();
    if (write_done || read_done)
      error("an access finished during the AXI reset");
    axi_rst_n = 1'b1;
    watchdog_value = 20000;
    while (!(write_done && read_done))
      @(negedge clk);
    check_reg(REG_LLR_WATCHDOG, 20000, " LLR_WATCHDOG after the AXI reset");
    write_watchdog(WATCHDOG_FOREIGN);
    if (cycle >= sec_start_cycle[1] + sec_len[1] / 2)
      error("sector 1's fill ended before the AXI reset and the writes after it");
    check_reset_values();
    check_reg(REG_MU, MU_FOREIGN, " written in the first cycle after the AXI reset");
    check_reg(REG_COUNT_DONE, 1, " after the AXI reset");
    axi_read(REG_EVENTS, data);
    if (!(data & EV_DONE))
      error($sformatf("EVENTS %08h after the AXI reset lost DONE", data));
    axi_read(REG_STATUS, data);
    if (data & 32'h20)
      error($sformatf("STATUS %08h shows a reload pending after the AXI reset", data));
    wait_cycles(8);
    if (irq)
      error("irq high after the AXI reset cleared IRQ_ENABLE");

    // the held sector finishes, and a sector while ENABLE is clear is ignored
    while (!player_done)
      @(negedge clk);
    wait_cycles(20);
    drive_random_run(64);
    wait_cycles(64);
    check_reg(REG_COUNT_SHORT, 0, " after a run with ENABLE clear");
    check_reg(REG_COUNT_DROPPED, 0, " after a run with ENABLE clear");
    axi_read(REG_EVENTS, data);
    if (data & (EV_SHORT | EV_DROPPED))
      error($sformatf("EVENTS %08h after a run with ENABLE clear", data));
    wait_finals(2, case_cycles());

    play_sectors(2, sector_total - 1, 0);
    finish_case(case_cycles());
  endtask

  // SECTOR ERRORS
  task automatic test_sector_errors();
    bit minimum;
    start_case("errors");
    cycle_limit = cycle + 2 * case_cycles() + 20000;
    minimum = 1'b0;
    for (int k = 0; k < sector_total; k++)
      if (sec_len[k] == 4 && sec_good[k] >= 0)
        minimum = 1'b1;
    if (case_counts[2] == 0 || case_counts[1] == 0 || !(case_counts[4] & EV_LONG) || !minimum)
      error("errors case lacks a short run, a dropped sector, a long run or a good sector of length 4");
    play_sectors(0, sector_total - 1, 0);
    finish_case(case_cycles());
    check_reg(REG_COUNT_TIMEOUT, 0, " COUNT_TIMEOUT");
    write_check(REG_EVENTS, 32'h3F, 0);
    for (logic [11:0] a = REG_COUNT_DONE; a <= REG_COUNT_PARITY; a += 4)
      write_check(a, 0, 0);
  endtask

  // SETTINGS
  task automatic test_settings();
    int changes [4];
    start_case("settings");
    cycle_limit = cycle + 2 * case_cycles() + 20000;
    changes = '{0, 0, 0, 0};
    for (int k = 1; k < sector_total; k++) begin
      changes[0] += sec_len[k] != sec_len[k - 1];
      changes[1] += sec_passes[k] != sec_passes[k - 1];
      changes[2] += sec_ctrl[k] != sec_ctrl[k - 1];
      changes[3] += sec_reload[k];
    end
    if (changes[0] == 0 || changes[1] == 0 || changes[2] == 0 || changes[3] == 0)
      error("settings case does not change SECTOR_LEN, PASSES, CTRL and reload across its sectors");
    // LLR gaps let the passes catch up with the decoder and wait on the interlock, which a
    // watchdog limit of one cycle would not allow
    copy_check = 1'b1;
    llr_gap_percent = 40;
    coef_watch_on = 1'b1;
    play_sectors(0, sector_total - 1, 0);
    finish_case(case_cycles());
    note($sformatf("coefficients checked after %0d sectors, %0d skipped", coef_checked, coef_skipped));
  endtask

  // WATCHDOG
  // The decoder pauses in the LLR stream of each sector that the case stalls, until the pass
  // that waits on it has been aborted and sent whole, and then returns every beat it owes.
  // The block must discard those beats, so the sectors after it come out bit-exact.
  longint first_stop = 0;              // last beat before the first abort's wait

  task automatic stall_decoder();
    int     g;
    int     aborted;
    int     last_beat;
    longint since;
    for (int k = 0; k < sector_total; k++) begin
      if (sec_good[k] < 0 || aborted_pass(k) < 0)
        continue;
      g = sec_good[k];
      aborted = aborted_pass(k);
      last_beat = good_beat[g] + (aborted + 1) * sec_len[k] / 4 - 1;
      llr_pause_beat = llr_base(g) + sec_stall[k];
      llr_resume = 1'b0;
      while (!(llr_queue.size() != 0 && llr_queue[0] == llr_pause_beat))
        @(negedge clk);

      // the beats of the waiting pass stop while its group waits on the interlock
      if (first_stop == 0) begin
        while (!(exp_ptr > good_beat[g] + aborted * sec_len[k] / 4 && cycle > last_taken_cycle + 60))
          @(negedge clk);
        first_stop = last_taken_cycle;
      end

      since = cycle;
      while (exp_ptr <= last_beat && cycle < since + sec_watchdog[k] + 4000)
        @(negedge clk);
      since = cycle;
      while (exp_ptr <= last_beat + 1 && cycle < since + 300)
        @(negedge clk);
      llr_resume = 1'b1;
      @(negedge clk);
    end
    llr_pause_beat = -1;
  endtask

  // Plays the whole case while the decoder pauses where the case asks
  bit case_played = 1'b0;

  task automatic play_with_stalls();
    case_played = 1'b0;
    fork
      stall_decoder();
      begin
        play_sectors(0, sector_total - 1, 0);
        case_played = 1'b1;
      end
    join_none
  endtask

  task automatic test_watchdog();
    logic [31:0] data;
    start_case("timeout");
    cycle_limit = cycle + 2 * case_cycles() + 20000;
    if (timeout_total < 2 || sec_watchdog[0] > 1000) begin
      error("watchdog needs a case with two aborted passes or more and a short LLR_WATCHDOG");
      finish_run();
    end
    axi_write(REG_IRQ_ENABLE, EV_TIMEOUT);
    coef_watch_on = 1'b1;
    play_with_stalls();

    // TIMEOUT comes LLR_WATCHDOG cycles after the first waiting pass stopped
    while (first_stop == 0)
      @(negedge clk);
    data = 0;
    while (!(data & EV_TIMEOUT) && cycle < first_stop + 2000)
      axi_read(REG_EVENTS, data);
    if (!(data & EV_TIMEOUT))
      error($sformatf("TIMEOUT not raised 2000 cycles after the beats stopped, with LLR_WATCHDOG at %0d", sec_watchdog[0]));
    else if (cycle < first_stop + sec_watchdog[0] - 20 || cycle > first_stop + sec_watchdog[0] + 120)
      error($sformatf("TIMEOUT seen %0d cycles after the beats stopped, with LLR_WATCHDOG at %0d", cycle - first_stop,
                      sec_watchdog[0]));
    else
      note($sformatf("TIMEOUT seen %0d cycles after the beats stopped", cycle - first_stop));

    while (!case_played)
      @(negedge clk);
    finish_case(case_cycles());
    check_reg(REG_COUNT_TIMEOUT, timeout_total, " COUNT_TIMEOUT");
    check_reg(REG_STATUS, 0, " STATUS at the end");
    if (!irq)
      error("irq low with TIMEOUT set and enabled");
    if (llr_next != case_llr.size() || llr_queue.size() != 0)
      error($sformatf("%0d of %0d LLR beats of the case returned", llr_returned, case_llr.size()));
    note($sformatf("coefficients checked after %0d sectors, %0d skipped", coef_checked, coef_skipped));
    lost_stream();
  endtask

  // A decoder that stops returning leaves a whole stream owed after the abort. A core reset
  // with the decoder must clear that debt, so case sector 0 played from the first cycle after
  // it gets its own LLRs and comes out bit-exact.
  task automatic lost_stream();
    int finals;
    check_data = 1'b0;
    llr_from_case = 1'b0;
    llr_gap_percent = 100;
    axi_write(REG_SECTOR_LEN, 240);
    axi_write(REG_PASSES, 2);
    axi_write(REG_CTRL, 32'h0000000F);
    finals = finals_done;
    @(negedge clk);
    drive_random_run(120);
    wait_finals(finals + 1, 4000);
    check_reg(REG_COUNT_TIMEOUT, timeout_total + 1, " COUNT_TIMEOUT after a stream that never came");
    prepare_replay();
    axi_tick();
    rst_n = 1'b0;
    wait_cycles(16);
    axi_tick();
    llr_gap_percent = 0;
    llr_from_case = 1'b1;
    check_data = 1'b1;
    clear_expected();
    expect_case_beats(0, good_beat[1]);
    llr_next = 0;
    fork
      automatic int base = sectors_seen;
      automatic longint due = cycle + 1;
      play_sectors(0, 0, base, due);
    join_none
    rst_n = 1'b1;
    wait_expected(case_cycles());
    check_quiet(200);
    check_reg(REG_COUNT_TIMEOUT, 0, " COUNT_TIMEOUT after the core reset");
    check_coef(0, "played after the core reset");
  endtask

  // Polls COUNT_TIMEOUT until it passes `earlier`, and checks that the abort came about
  // `limit` cycles after the last beat before the wait.
  task automatic expect_abort(input longint stop, input int limit, input int earlier, input longint give_up,
                              input string what);
    logic [31:0] data;
    data = earlier;
    while (data <= earlier && cycle < give_up)
      axi_read(REG_COUNT_TIMEOUT, data);
    if (data <= earlier)
      error($sformatf("%s: no abort %0d cycles after the beats stopped, with LLR_WATCHDOG at %0d in the slot's copy",
                      what, cycle - stop, limit));
    else if (cycle < stop + limit - 20 || cycle > stop + limit + 120)
      error($sformatf("%s: abort seen %0d cycles after the beats stopped, with LLR_WATCHDOG at %0d in the slot's copy",
                      what, cycle - stop, limit));
    else
      note($sformatf("%s: abort seen %0d cycles after the beats stopped", what, cycle - stop));
  endtask

  // HELD OUTPUT
  // The decoder keeps eq_ready low for six LLR_WATCHDOG limits while the last beats of a
  // non-final pass wait in the output, then takes them and answers at once. The next pass
  // waits on the interlock through the whole hold, but with beats of the earlier pass in the
  // output, which the watchdog does not count, so no pass may be aborted. One sector of the
  // case has such a hold and then a decoder stall past the limit, which must still abort.
  task automatic test_held_output();
    logic [31:0] data;
    int          k;
    int          beats;
    int          aborted;
    int          stalled;
    start_case("held");
    cycle_limit = cycle + 2 * case_cycles() + 20000;
    for (int h = 0; h < hold_at.size(); h++) begin
      k = hold_sector[h];
      beats = sec_len[k] / 4;
      if (sec_hold[k] < 3 * sec_watchdog[k] || sec_hold_beat[k] % beats < beats - 8
          || sec_hold_beat[k] / beats >= sec_passes[k] - 1)
        error($sformatf("case sector %0d: its hold is not several limits long at the end of a non-final pass", k));
    end
    stalled = -1;
    for (int j = sector_total - 1; j >= 0; j--)
      if (sec_good[j] >= 0 && aborted_pass(j) >= 0)
        stalled = j;
    if (hold_at.size() < 2 || stalled < 0 || sec_hold_beat[stalled] == NONE) begin
      error("held_output needs a case with two holds or more and a held sector whose decoder then stalls");
      finish_run();
    end

    play_with_stalls();

    // no abort once a hold has lasted twice the limit
    for (int h = 0; h < hold_at.size(); h++) begin
      k = hold_sector[h];
      while (!(hold_next > h && hold_left <= sec_hold[k] - 2 * sec_watchdog[k]))
        @(negedge clk);
      aborted = 0;
      for (int j = 0; j < k; j++)
        aborted += sec_good[j] >= 0 && aborted_pass(j) >= 0;
      axi_read(REG_COUNT_TIMEOUT, data);
      if (data != aborted)
        error($sformatf("case sector %0d: COUNT_TIMEOUT %0d, expected %0d, after eq_ready was held low for %0d cycles before beat %0d (LLR_WATCHDOG %0d)",
                        k, data, aborted, sec_hold[k] - hold_left, sec_hold_beat[k], sec_watchdog[k]));
      else
        note($sformatf("case sector %0d: no abort after eq_ready was held low for %0d cycles", k, sec_hold[k] - hold_left));
    end

    // the stall after a hold
    while (first_stop == 0)
      @(negedge clk);
    aborted = 0;
    for (int j = 0; j < stalled; j++)
      aborted += sec_good[j] >= 0 && aborted_pass(j) >= 0;
    expect_abort(first_stop, sec_watchdog[stalled], aborted, first_stop + 2000,
                 $sformatf("case sector %0d, stall after its hold", stalled));

    while (!case_played)
      @(negedge clk);
    finish_case(case_cycles());
    check_reg(REG_COUNT_TIMEOUT, timeout_total, " COUNT_TIMEOUT");
    if (llr_next != case_llr.size() || llr_queue.size() != 0)
      error($sformatf("%0d of %0d LLR beats of the case returned", llr_returned, case_llr.size()));
  endtask

  // DISCARD LIMIT
  // Three full-length sectors and one of 24,000 bits, each of three passes, are aborted in
  // pass 1 at group 0 while the decoder returns nothing. Each leaves two whole streams owed,
  // 67,200 beats in all, more than the 16-bit discard count holds. Their beats are random and
  // not compared. The decoder then returns every beat it owes, in order, behind case sector
  // 0's pass 0. The count stops at 65,535, so the block discards that many and stores the
  // next ones as the case sector's stream. The decoder puts the case's LLRs at exactly those
  // places and zeros everywhere else, so the case sector comes out bit-exact only with a
  // count that stopped at 65,535. The beats left over arrive while nothing is owed and must be
  // taken. A core reset with the decoder, while it still has beats to return, brings the two
  // back into step, so the case sector played again after it gets its own LLRs.
  localparam int DISCARD_LIMIT = 65535;
  localparam int ABORT_WATCHDOG = 300;
  localparam int ABORTED_LEN [4] = '{FULL_LEN, FULL_LEN, FULL_LEN, 24000};

  task automatic test_discard_limit();
    int     owed;
    int     passes;
    int     number;
    longint returned;
    start_case("discard");
    cycle_limit = cycle + 200000;
    if (sector_total != 1 || sec_passes[0] != 2 || !sec_reload[0] || sec_watchdog[0] < DISCARD_LIMIT + 20000) begin
      error("discard_limit needs a case of one reloading sector of two passes, with LLR_WATCHDOG above 85,535");
      finish_run();
    end

    // aborted sectors, each started once a slot is free
    check_data = 1'b0;
    llr_from_case = 1'b0;
    llr_gap_percent = 100;
    axi_write(REG_PASSES, 3);
    axi_write(REG_CTRL, 32'h00000001);
    write_watchdog(ABORT_WATCHDOG);
    owed = 0;
    for (int s = 0; s < 4; s++) begin
      while (passes_done < 2 * (s - 1))
        @(negedge clk);
      if (s >= 2)
        wait_cycles(100);
      axi_write(REG_SECTOR_LEN, ABORTED_LEN[s]);
      @(negedge clk);
      drive_random_run(ABORTED_LEN[s] / 2);
      owed += 2 * ABORTED_LEN[s] / 4;
    end
    while (passes_done < 8)
      @(negedge clk);
    wait_cycles(100);
    if (passes_done != 8 || finals_done != 0)
      error($sformatf("%0d passes and %0d final passes sent by four sectors aborted in pass 1 of 3", passes_done,
                      finals_done));
    if (llr_queue.size() != owed)
      error($sformatf("the decoder owes %0d beats after the aborts, %0d expected", llr_queue.size(), owed));
    check_reg(REG_COUNT_TIMEOUT, 4, " COUNT_TIMEOUT after four aborted sectors");
    check_reg(REG_COUNT_DROPPED, 0, " COUNT_DROPPED after four aborted sectors");
    check_reg(REG_COUNT_DONE, 0, " COUNT_DONE after four aborted sectors");
    note($sformatf("%0d beats owed after four aborted sectors", owed));

    // case sector 0, start number 4, behind the debt
    number = 4;
    clear_expected();
    for (int i = 0; i < case_eq.size(); i++) begin
      exp_data.push_back(case_eq[i]);
      exp_tag.push_back({case_tags[i][7:4], 4'(case_tags[i][3:0] + number)});
    end
    check_data = 1'b1;
    passes = passes_done;
    play_sectors(0, 0, sectors_seen);
    while (passes_done == passes)
      @(negedge clk);
    wait_cycles(2);
    if (llr_queue.size() != owed + sec_len[0] / 4)
      error($sformatf("the decoder owes %0d beats after the case sector's pass 0, %0d expected", llr_queue.size(),
                      owed + sec_len[0] / 4));
    for (int i = 0; i < sec_len[0] / 4; i++)
      llr_queue[DISCARD_LIMIT + i] = i;
    llr_gap_percent = 0;
    wait_expected(DISCARD_LIMIT + 20000);
    note($sformatf("case sector 0 bit-exact behind %0d owed beats, %0d returned so far", owed, llr_returned));

    // leftover beats, with nothing owed
    returned = llr_returned;
    wait_cycles(500);
    if (llr_returned - returned < 450)
      error($sformatf("%0d beats taken in 500 cycles with nothing owed", llr_returned - returned));
    if (llr_queue.size() == 0)
      error("the decoder had returned every beat before the core reset");
    check_reg(REG_COUNT_TIMEOUT, 4, " COUNT_TIMEOUT after the case sector");
    check_reg(REG_COUNT_DONE, 1, " COUNT_DONE after the case sector");
    check_reg(REG_EVENTS, case_counts[4] | EV_TIMEOUT, " EVENTS after the case sector");
    check_coef(0, "behind the debt");

    // core reset with the decoder, then the case sector again from the first cycle after it
    prepare_replay();
    axi_tick();
    rst_n = 1'b0;
    wait_cycles(16);
    axi_tick();
    llr_from_case = 1'b1;
    release_with_replay(0);
    wait_expected(case_cycles());
    check_quiet(200);
    check_reg(REG_COUNT_TIMEOUT, 0, " COUNT_TIMEOUT after the core reset");
    check_counts();
    check_coef(0, "played after the core reset");
    if (llr_next != case_llr.size() || llr_queue.size() != 0)
      error($sformatf("%0d of %0d LLR beats of the case returned after the core reset", llr_next, case_llr.size()));
  endtask

  // WATCHDOG COPY
  // Case sector 0 starts its fill with LLR_WATCHDOG at 300, and an AXI reset early in its
  // pass 0 returns the register to 20,000. The decoder returns 30 beats of the stream that
  // pass 1 reads and then pauses for COPY_PAUSE cycles, ten times the copy's limit and well
  // under the register's, so the copy must abort pass 1 about 300 cycles into the wait. Had
  // the block used the live register, the pause would only have delayed pass 1. No abort
  // would be seen below, COUNT_TIMEOUT would read 0, and pass 1 would adapt from group 30 on,
  // so that its later beats would not match the model's aborted pass. Each of these three
  // checks would fail.
  localparam int COPY_PAUSE = 3000;

  task automatic test_watchdog_copy();
    longint reset_end;
    longint stop;
    start_case("copy");
    cycle_limit = cycle + 2 * case_cycles() + 2 * COPY_PAUSE + 20000;
    if (sector_total != 2 || sec_good[0] != 0 || aborted_pass(0) != 1 || 4 * sec_watchdog[0] > COPY_PAUSE
        || 4 * COPY_PAUSE > 20000 || aborted_pass(1) >= 0) begin
      error("watchdog_copy needs a case whose sector 0 stalls pass 1 under a small LLR_WATCHDOG, then a plain sector");
      finish_run();
    end

    // AXI reset once the first beat of pass 0 has been taken
    llr_pause_beat = sec_stall[0];
    llr_resume = 1'b0;
    play_sectors(0, 0, 0);
    while (exp_ptr == 0)
      @(negedge clk);
    axi_tick();
    axi_rst_n = 1'b0;
    repeat (10) axi_tick();
    axi_rst_n = 1'b1;
    watchdog_value = 20000;
    reset_end = cycle;
    check_reg(REG_LLR_WATCHDOG, 20000, " after the AXI reset in pass 0");
    check_reg(REG_CTRL, 32'h0000000E, " after the AXI reset in pass 0");

    // pause, from the last beat before pass 1 waits
    while (!(exp_ptr > good_beat[0] + sec_len[0] / 4 && cycle > last_taken_cycle + 60))
      @(negedge clk);
    stop = last_taken_cycle;
    if (stop <= reset_end)
      error("pass 1 began to wait before the AXI reset ended");
    expect_abort(stop, sec_watchdog[0], 0, stop + COPY_PAUSE - 100, "pause after the AXI reset");
    while (cycle < stop + COPY_PAUSE)
      @(negedge clk);
    llr_resume = 1'b1;
    wait_beats(good_beat[1], case_cycles());
    wait_cycles(50);
    llr_pause_beat = -1;
    check_reg(REG_COUNT_TIMEOUT, 1, " COUNT_TIMEOUT after the pause");

    // the next sector, programmed after the AXI reset, in step
    play_sectors(1, 1, 0);
    finish_case(case_cycles());
    check_reg(REG_COUNT_TIMEOUT, 1, " COUNT_TIMEOUT at the end");
    if (llr_next != case_llr.size() || llr_queue.size() != 0)
      error($sformatf("%0d of %0d LLR beats of the case returned", llr_returned, case_llr.size()));
  endtask

  // PARITY
  task automatic test_parity();
    int          g;
    int          k;
    int          whole;
    int          words;
    int          passes;
    int          finals;
    longint      returned;
    logic [31:0] data;
    start_case("short");
    cycle_limit = cycle + 2 * case_cycles() + 110000;
    g = good_total - 1;
    k = good_sector[g];
    if (g < 1 || k != sector_total - 1) begin
      error("parity needs a case whose last sector is good and follows another good one");
      finish_run();
    end

    // The last sector is written with inverted parity and gets one pass, on an idle engine,
    // so no LLR word is written while PARITY_INVERT is set.
    whole = sec_len[k] / 4;
    sec_passes[k] = 1;
    sec_ctrl[k] = sec_ctrl[k] | 32'h100;
    clear_expected();
    expect_case_beats(0, good_beat[g]);
    for (int i = 0; i < whole; i++) begin
      exp_data.push_back(case_eq[good_beat[g] + i]);
      exp_tag.push_back(case_tags[good_beat[g] + i][7:0] | 8'h40);
    end
    axi_write(REG_IRQ_ENABLE, EV_PARITY);
    play_sectors(0, k - 1, 0);
    wait_finals(g, case_cycles());
    wait_cycles(20);
    check_reg(REG_COUNT_PARITY, 0, " before the inverted sector");
    if (irq)
      error("irq high before any parity error");
    play_sectors(k, k, 0);
    axi_write(REG_CTRL, sec_ctrl[k] & ~32'h100);
    wait_expected(case_cycles());
    check_quiet(200);

    words = 2 * ((sec_len[k] + 5) / 6);
    if (!irq)
      error("irq low with PARITY set and enabled");
    check_reg(REG_COUNT_PARITY, case_counts[3] + words, " COUNT_PARITY, one per sample word of each reader");
    check_reg(REG_EVENTS, case_counts[4] | EV_PARITY, " EVENTS");
    check_reg(REG_COUNT_DONE, case_counts[0], " COUNT_DONE");
    check_reg(REG_COUNT_SHORT, case_counts[2], " COUNT_SHORT");
    axi_write(REG_EVENTS, EV_PARITY);
    wait_cycles(8);
    if (irq)
      error("irq high after PARITY was cleared");
    check_reg(REG_EVENTS, case_counts[4] & ~EV_PARITY, " EVENTS after clearing PARITY");
    for (int i = 0; i < 7; i++)
      check_reg(COEF_ADDR[i], sec_reload[k] ? coef_of_init(i, sec_init[k][i]) : case_coef[7 * (g - 1) + i],
                " COEF after the one-pass sector");

    // A full-length sector of four passes with PARITY_INVERT held reads 4 x 2 x 6,134 sample
    // words and 3 x 4,089 LLR words, all with errors. A second sector takes the counter to
    // its limit, where it holds.
    check_data = 1'b0;
    llr_from_case = 1'b0;
    axi_write(REG_SECTOR_LEN, FULL_LEN);
    axi_write(REG_PASSES, 4);
    axi_write(REG_CTRL, 32'h00000101);
    @(negedge clk);
    drive_random_run(FULL_LEN / 2);
    wait_finals(g + 2, 60000);
    wait_cycles(50);
    check_reg(REG_COUNT_PARITY, case_counts[3] + words + 4 * 2 * 6134 + 3 * 4089,
              " COUNT_PARITY after a full-length sector of four passes");
    axi_write(REG_SECTOR_LEN, 4000);
    @(negedge clk);
    drive_random_run(2000);
    wait_finals(g + 3, 20000);
    wait_cycles(50);
    check_reg(REG_COUNT_PARITY, 32'h0000FFFF, " COUNT_PARITY at its limit");
    axi_write(REG_CTRL, 32'h00000001);

    // Core reset while pass 1 is stalled and every LLR word of pass 0 sits in the store with
    // inverted parity. The sector after the reset must read no word of the dropped pass.
    axi_write(REG_SECTOR_LEN, 2000);
    axi_write(REG_PASSES, 2);
    axi_write(REG_CTRL, 32'h00000101);
    passes = passes_done;
    returned = llr_returned;
    @(negedge clk);
    drive_random_run(1000);
    while (passes_done == passes)
      @(negedge clk);
    eq_ready_mode = READY_LOW;
    while (llr_returned < returned + 500 && cycle < cycle_limit)
      @(negedge clk);
    wait_cycles(100);
    if (!(eq_valid && eq_pass == 1))
      error("no beat of pass 1 waiting at the stalled output before the core reset");
    axi_write(REG_CTRL, 32'h00000001);
    finals = finals_done;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(8);
    eq_ready_mode = READY_HIGH;
    check_reg(REG_COUNT_PARITY, 0, " COUNT_PARITY after the core reset");
    check_reg(REG_STATUS, 0, " STATUS after the core reset");
    @(negedge clk);
    drive_random_run(1000);
    wait_finals(finals + 1, 10000);
    wait_cycles(50);
    check_reg(REG_COUNT_PARITY, 0, " COUNT_PARITY after the sector that followed the core reset");
    check_reg(REG_COUNT_DONE, 1, " COUNT_DONE after the sector that followed the core reset");
    check_reg(REG_EVENTS, EV_DONE, " EVENTS after the sector that followed the core reset");
  endtask

  // ADAPT
  task automatic test_adapt();
    bit          crossed;
    logic [31:0] delay [2];
    start_case("adapt");
    cycle_limit = cycle + 2 * case_cycles() + 20000;

    // the delays must cross an integer boundary somewhere in the case
    crossed = 1'b0;
    delay[0] = 32'h4000;
    delay[1] = 32'h4000;
    for (int g = 0; g < good_total; g++) begin
      if (sec_reload[good_sector[g]]) begin
        delay[0] = sec_init[good_sector[g]][1];
        delay[1] = sec_init[good_sector[g]][2];
      end
      for (int r = 0; r < 2; r++) begin
        if (case_coef[7 * g + 1 + r][15:14] != delay[r][15:14])
          crossed = 1'b1;
        delay[r] = case_coef[7 * g + 1 + r];
      end
    end
    if (!crossed)
      error("adapt case never moves a delay across an integer boundary");

    coef_watch_on = 1'b1;
    play_sectors(0, sector_total - 1, 0);
    finish_case(case_cycles());
    note($sformatf("coefficients checked after %0d sectors, %0d skipped", coef_checked, coef_skipped));
  endtask

  // PASSES
  task automatic test_passes();
    bit one;
    bit four;
    start_case("passes");
    cycle_limit = cycle + 2 * case_cycles() + 20000;
    one = 1'b0;
    four = 1'b0;
    for (int k = 0; k < sector_total; k++) begin
      one |= sec_good[k] >= 0 && sec_passes[k] == 1;
      four |= sec_good[k] >= 0 && sec_passes[k] == 4;
    end
    if (!one || !four)
      error("passes case lacks a good sector with one pass or one with four");
    play_sectors(0, sector_total - 1, 0);
    finish_case(case_cycles());
  endtask

  // IDLE
  task automatic test_idle();
    cycle_limit = 30000;
    reset_both();
    axi_write(REG_CTRL, 32'h0000000F);
    axi_write(REG_IRQ_ENABLE, 32'h3F);
    repeat (20000) begin
      @(negedge clk);
      if (eq_valid)
        error("eq_valid high with no sector");
      if (irq)
        error("irq high with no sector");
    end
    check_reg(REG_STATUS, 0, " STATUS when idle");
    check_reg(REG_EVENTS, 0, " EVENTS when idle");
  endtask

  function automatic string case_of_test();
    case (test_name)
      "workload":      return "workload";
      "long_backpressure": return "workload";
      "sector_errors": return "errors";
      "watchdog":      return "timeout";
      "settings":      return "settings";
      "adapt":         return "adapt";
      "passes":        return "passes";
      "held_output":   return "held";
      "discard_limit": return "discard";
      "watchdog_copy": return "copy";
      "registers":     return "";
      "idle":          return "";
      default:         return "short";
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":      test_workload();
      "backpressure":  test_backpressure();
      "long_backpressure": test_long_backpressure();
      "registers":     test_registers();
      "core_reset":    test_core_reset();
      "axi_reset":     test_axi_reset();
      "sector_errors": test_sector_errors();
      "settings":      test_settings();
      "watchdog":      test_watchdog();
      "parity":        test_parity();
      "adapt":         test_adapt();
      "passes":        test_passes();
      "idle":          test_idle();
      "held_output":   test_held_output();
      "discard_limit": test_discard_limit();
      "watchdog_copy": test_watchdog_copy();
      default:         error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    $display("teq_tb: test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
    if (case_of_test() != "")
      load_case(case_of_test());
    run_test();
    finish_run();
  end

endmodule
