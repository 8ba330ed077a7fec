// Ubatuba-ATMR top-level testbench

module atmr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Lane count of the design. The sign-off runs take the design's default of 16. A run at
  // 32 lanes defines BENCH_LANES, which also hands the count to the design.
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 16;
`endif

  // Cycles per worst-case 32x32 CU: the specification's target and the warp schedule's bound
  localparam int CU_TARGET = LANES == 32 ? 512 : 820;
  localparam int CU_SCHEDULE = LANES == 32 ? 463 : 773;

  localparam int CMD_DEPTH = 16384;
  localparam int REF_DEPTH = 262144;
  localparam int TPL_DEPTH = 65536;
  localparam int RES_DEPTH = 4096;
  localparam int WINDOW_BEATS = 384;
  localparam int IDLE_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 200;
  localparam int WINDOW_SOURCES = 6;
  localparam int CLAMPED_CUS = 16;

  localparam int CMD = 0;
  localparam int REF = 1;
  localparam int TPL = 2;
  localparam int RES = 3;
  localparam int CONFIG_BEAT = 3;
  localparam int SLOTS = 4;
  localparam int DERIVED = 3;
  localparam logic [4:0] RESET_SETTINGS = 5'b11110;

  logic         clk;
  logic         rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [127:0] ref_data;
  logic         tpl_valid;
  logic         tpl_ready;
  logic [159:0] tpl_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

`ifdef BENCH_LANES
  atmr #(.LANES(LANES)) dut (
`else
  atmr dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .tpl_valid (tpl_valid),
    .tpl_ready (tpl_ready),
    .tpl_data  (tpl_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Vectors and their load probes
  logic [63:0]  cmd_mem   [CMD_DEPTH];
  logic [63:0]  cmd_probe [CMD_DEPTH];
  logic [127:0] ref_mem   [REF_DEPTH];
  logic [127:0] ref_probe [REF_DEPTH];
  logic [159:0] tpl_mem   [TPL_DEPTH];
  logic [159:0] tpl_probe [TPL_DEPTH];
  logic [127:0] res_mem   [RES_DEPTH];
  logic [127:0] res_probe [RES_DEPTH];
  logic [31:0]  len_mem   [4];
  logic [31:0]  len_probe [4];

  // Beat roles from the command parse
  logic [1:0]   cmd_role  [CMD_DEPTH];
  int           cmd_cu    [CMD_DEPTH];
  int           tpl_cu    [TPL_DEPTH];
  int           tpl_place [TPL_DEPTH];
  int           cu_log2w  [RES_DEPTH];
  int           cu_log2h  [RES_DEPTH];
  int           cu_blocks [RES_DEPTH];
  int           result_cycle [RES_DEPTH];
  int           cu_command  [RES_DEPTH];
  int           cu_window   [RES_DEPTH];
  int           cu_template [RES_DEPTH];
  logic [4:0]   cu_settings [RES_DEPTH];

  // Expected results that are partly checked or copied from an earlier result
  logic [127:0] res_mask     [RES_DEPTH];
  int           res_partner  [RES_DEPTH];
  logic [127:0] res_received [RES_DEPTH];

  // Loaded cases, the last slot for CUs that the bench derives from them
  string        case_name [SLOTS];
  int           cmd_base  [SLOTS];
  int           cmd_count [SLOTS];
  int           ref_base  [SLOTS];
  int           ref_count [SLOTS];
  int           tpl_base  [SLOTS];
  int           tpl_count [SLOTS];
  int           res_base  [SLOTS];
  int           res_count [SLOTS];
  int           cmd_top;
  int           ref_top;
  int           tpl_top;
  int           res_top;

  // Options
  string        test_name;
  string        cases_dir;
  int           seed;
  real          period_ns;

  // Progress of the active case
  int           active = -1;
  int           next_slot;
  int           cmd_index;
  int           ref_index;
  int           tpl_index;
  int           results_done;
  int           cus_accepted;
  int           template_sets;
  int           configs_in_flight;
  logic [4:0]   settings;
  int           inject_after;
  logic         injecting;
  logic         injected;
  logic [63:0]  inject_beat;

  // Sampled transfers and run state
  logic         cmd_fired;
  logic         ref_fired;
  logic         tpl_fired;
  logic         res_fired;
  logic [3:0]   e0_transfers;
  logic         armed = 1'b0;
  logic         finished = 1'b0;
  logic         restart;
  logic         hold_pending;
  logic [127:0] held_data;
  realtime      edge_time = 0.0;
  int           reset_stage;
  int           reset_count;
  int           cycle;
  int           cycle_limit;
  int           idle_cycles;
  int           cmd_blocked_cycles;
  int           tpl_early_cycles;
  int           tpl_early_total;
  int           res_wait_cycles;

  // Stimulus policy
  logic         cmd_allow;
  logic         ref_allow;
  logic         tpl_allow;
  logic         res_hold;
  logic         deliberate_hold;
  int           gap_percent [3];
  int           gap_max     [3];
  int           pause_permille [3];
  int           start_delay [3];
  int           gap_left    [3];
  int           res_low_percent;
  int           res_low_max;
  int           res_low_left;
  int unsigned  random_state;

  // Pseudo-random numbers
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic int draw_gap(input int stream);
    if (pause_permille[stream] > 0 && random_below(1000) < pause_permille[stream])
      return 100 + random_below(400);
    if (gap_percent[stream] > 0 && random_below(100) < gap_percent[stream])
      return 1 + random_below(gap_max[stream]);
    return 0;
  endfunction

  // Result fields
  function automatic string describe_result(input logic [127:0] result);
    return $sformatf("mv0 (%0d, %0d) mv1 (%0d, %0d) mv2 (%0d, %0d) sad %0d unsupported %0b clamped %0b",
                     $signed(result[17:0]), $signed(result[35:18]), $signed(result[53:36]),
                     $signed(result[71:54]), $signed(result[89:72]), $signed(result[107:90]),
                     result[125:108], result[126], result[127]);
  endfunction

  function automatic string size_name(input int index);
    if (cu_blocks[index] == 0)
      return $sformatf("unsupported log2 %0dx%0d", cu_log2w[index], cu_log2h[index]);
    return $sformatf("%0dx%0d", 1 << cu_log2w[index], 1 << cu_log2h[index]);
  endfunction

  function automatic logic sources_done();
    return cmd_index == cmd_count[active] && ref_index == ref_count[active] &&
           tpl_index == tpl_count[active];
  endfunction

  function automatic logic case_done();
    return sources_done() && results_done == res_count[active];
  endfunction

  // Failure and success
  // Both stop the calling process for good, because $finish only ends the simulation at the end
  // of the time step and the caller would otherwise print on after the verdict.
  event never;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      if (active >= 0)
        $display("atmr_tb: cycle %0d, case %s: cmd %0d/%0d ref %0d/%0d tpl %0d/%0d results %0d/%0d",
                 cycle, case_name[active], cmd_index, cmd_count[active], ref_index, ref_count[active],
                 tpl_index, tpl_count[active], results_done, res_count[active]);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
    @(never);
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("atmr_tb: %0d cycles, %0d resets", cycle, reset_count);
      $display("BENCH PASS");
      $finish;
    end
    @(never);
  endtask

  // Case loading
  task automatic load_stream(input int stream, input string file, input int base, input int count);
    int missing;
    logic extra;
    missing = 0;
    extra = 1'b0;
    $display("atmr_tb: reading %s, %0d lines", file, count);
    case (stream)
      CMD: begin
        for (int i = base; i <= base + count; i++)
          cmd_probe[i] = '1;
        $readmemh(file, cmd_mem, base);
        $readmemh(file, cmd_probe, base);
        for (int i = base; i < base + count; i++)
          if (cmd_mem[i] !== cmd_probe[i])
            missing++;
        extra = cmd_mem[base + count] === cmd_probe[base + count];
      end
      REF: begin
        for (int i = base; i <= base + count; i++)
          ref_probe[i] = '1;
        $readmemh(file, ref_mem, base);
        $readmemh(file, ref_probe, base);
        for (int i = base; i < base + count; i++)
          if (ref_mem[i] !== ref_probe[i])
            missing++;
        extra = ref_mem[base + count] === ref_probe[base + count];
      end
      TPL: begin
        for (int i = base; i <= base + count; i++)
          tpl_probe[i] = '1;
        $readmemh(file, tpl_mem, base);
        $readmemh(file, tpl_probe, base);
        for (int i = base; i < base + count; i++)
          if (tpl_mem[i] !== tpl_probe[i])
            missing++;
        extra = tpl_mem[base + count] === tpl_probe[base + count];
      end
      default: begin
        for (int i = base; i <= base + count; i++)
          res_probe[i] = '1;
        $readmemh(file, res_mem, base);
        $readmemh(file, res_probe, base);
        for (int i = base; i < base + count; i++)
          if (res_mem[i] !== res_probe[i])
            missing++;
        extra = res_mem[base + count] === res_probe[base + count];
      end
    endcase
    if (missing > 0)
      fail($sformatf("%s is missing or has %0d fewer lines than len.hex gives", file, missing));
    if (extra)
      fail($sformatf("%s has more lines than len.hex gives", file));
  endtask

  task automatic parse_commands(input int slot);
    int position;
    int cu;
    int blocks;
    int block_index;
    int log2w;
    int log2h;
    logic [63:0] beat;
    logic [4:0] in_force;
    position = 0;
    cu = 0;
    block_index = 0;
    in_force = RESET_SETTINGS;
    while (position < cmd_count[slot]) begin
      beat = cmd_mem[cmd_base[slot] + position];
      if (beat[63]) begin
        if (position + 3 > cmd_count[slot])
          fail($sformatf("case %s: cmd.hex ends inside a CU packet", case_name[slot]));
        if (cu >= res_count[slot])
          fail($sformatf("case %s: more CU packets than results", case_name[slot]));
        log2w = int'(beat[62:60]);
        log2h = int'(beat[59:57]);
        if (log2w >= 3 && log2w <= 5 && log2h >= 3 && log2h <= 5)
          blocks = (1 << (log2w - 2)) + (1 << (log2h - 2));
        else
          blocks = 0;
        cu_log2w[res_base[slot] + cu] = log2w;
        cu_log2h[res_base[slot] + cu] = log2h;
        cu_blocks[res_base[slot] + cu] = blocks;
        cu_command[res_base[slot] + cu] = cmd_base[slot] + position;
        cu_window[res_base[slot] + cu] = ref_base[slot] + cu * WINDOW_BEATS;
        cu_template[res_base[slot] + cu] = tpl_base[slot] + block_index;
        cu_settings[res_base[slot] + cu] = in_force;
        for (int k = 0; k < 3; k++) begin
          cmd_role[cmd_base[slot] + position + k] = 2'(k);
          cmd_cu[cmd_base[slot] + position + k] = cu;
        end
        for (int b = 0; b < blocks; b++) begin
          if (block_index >= tpl_count[slot])
            fail($sformatf("case %s: CU packets need more template blocks than tpl.hex holds",
                           case_name[slot]));
          tpl_cu[tpl_base[slot] + block_index] = cu;
          tpl_place[tpl_base[slot] + block_index] = b;
          block_index++;
        end
        cu++;
        position += 3;
      end else begin
        in_force = {beat[4:3], beat[2:0]};
        cmd_role[cmd_base[slot] + position] = 2'(CONFIG_BEAT);
        cmd_cu[cmd_base[slot] + position] = cu;
        position++;
      end
    end
    if (cu != res_count[slot])
      fail($sformatf("case %s: %0d CU packets but %0d results", case_name[slot], cu, res_count[slot]));
    if (block_index != tpl_count[slot])
      fail($sformatf("case %s: CU packets need %0d template blocks, tpl.hex holds %0d",
                     case_name[slot], block_index, tpl_count[slot]));
    if (ref_count[slot] != cu * WINDOW_BEATS)
      fail($sformatf("case %s: %0d CU packets need %0d window beats, ref.hex holds %0d",
                     case_name[slot], cu, cu * WINDOW_BEATS, ref_count[slot]));
    for (int k = 0; k < cu; k++)
      if (res_mem[res_base[slot] + k][126] != (cu_blocks[res_base[slot] + k] == 0))
        fail($sformatf("case %s: result %0d disagrees with its CU packet on the unsupported bit",
                       case_name[slot], k));
  endtask

  task automatic summarize_case(input int slot);
    int sizes [3][3];
    int unsupported;
    int configs;
    int clamped;
    int index;
    string line;
    for (int w = 0; w < 3; w++)
      for (int h = 0; h < 3; h++)
        sizes[w][h] = 0;
    unsupported = 0;
    configs = 0;
    clamped = 0;
    for (int k = 0; k < res_count[slot]; k++) begin
      index = res_base[slot] + k;
      if (cu_blocks[index] == 0)
        unsupported++;
      else
        sizes[cu_log2w[index] - 3][cu_log2h[index] - 3]++;
      if (res_mem[index][127])
        clamped++;
    end
    for (int i = 0; i < cmd_count[slot]; i++)
      if (cmd_role[cmd_base[slot] + i] == 2'(CONFIG_BEAT))
        configs++;
    line = "";
    for (int w = 0; w < 3; w++)
      for (int h = 0; h < 3; h++)
        if (sizes[w][h] > 0)
          line = {line, $sformatf(" %0dx%0d:%0d", 8 << w, 8 << h, sizes[w][h])};
    $display("atmr_tb: case %s: %0d CUs (%0d unsupported), %0d CONFIG, %0d clamped results, sizes%s",
             case_name[slot], res_count[slot], unsupported, configs, clamped, line);
  endtask

  task automatic load_case(input int slot, input string name);
    string dir;
    logic missing;
    dir = {cases_dir, "/", name};
    case_name[slot] = name;

    // Read the four line counts
    for (int i = 0; i < 4; i++) begin
      len_mem[i] = '0;
      len_probe[i] = '1;
    end
    $display("atmr_tb: reading %s/len.hex", dir);
    $readmemh({dir, "/len.hex"}, len_mem);
    $readmemh({dir, "/len.hex"}, len_probe);
    missing = 1'b0;
    for (int i = 0; i < 4; i++)
      if (len_mem[i] !== len_probe[i])
        missing = 1'b1;
    if (missing)
      fail($sformatf("%s/len.hex is missing or holds fewer than four counts", dir));
    cmd_count[slot] = int'(len_mem[0]);
    ref_count[slot] = int'(len_mem[1]);
    tpl_count[slot] = int'(len_mem[2]);
    res_count[slot] = int'(len_mem[3]);

    // Place the case behind the ones already loaded
    if (cmd_top + cmd_count[slot] >= CMD_DEPTH || ref_top + ref_count[slot] >= REF_DEPTH ||
        tpl_top + tpl_count[slot] >= TPL_DEPTH || res_top + res_count[slot] >= RES_DEPTH)
      fail($sformatf("case %s does not fit the bench's vector memories", name));
    cmd_base[slot] = cmd_top;
    ref_base[slot] = ref_top;
    tpl_base[slot] = tpl_top;
    res_base[slot] = res_top;
    cmd_top += cmd_count[slot] + 1;
    ref_top += ref_count[slot] + 1;
    tpl_top += tpl_count[slot] + 1;
    res_top += res_count[slot] + 1;

    load_stream(CMD, {dir, "/cmd.hex"}, cmd_base[slot], cmd_count[slot]);
    load_stream(REF, {dir, "/ref.hex"}, ref_base[slot], ref_count[slot]);
    load_stream(TPL, {dir, "/tpl.hex"}, tpl_base[slot], tpl_count[slot]);
    load_stream(RES, {dir, "/res.hex"}, res_base[slot], res_count[slot]);
    for (int k = 0; k < res_count[slot]; k++) begin
      res_mask[res_base[slot] + k] = '1;
      res_partner[res_base[slot] + k] = -1;
    end
    parse_commands(slot);
    summarize_case(slot);
  endtask

  function automatic int case_cycles(input int slot);
    return 4000 + 2 * ref_count[slot] + 2000 * res_count[slot];
  endfunction

  // Active case switch, taken at E0 or at the start
  task automatic start_case(input int slot);
    active = slot;
    cmd_index = 0;
    ref_index = 0;
    tpl_index = 0;
    results_done = 0;
    cus_accepted = 0;
    template_sets = 0;
    configs_in_flight = 0;
    settings = 5'b11110;
    injecting = 1'b0;
    injected = 1'b0;
    tpl_early_cycles = 0;
    res_wait_cycles = 0;
    cmd_blocked_cycles = 0;
    for (int s = 0; s < 3; s++)
      gap_left[s] = start_delay[s];
    restart = 1'b1;
  endtask

  // Checks at each rising edge
  task automatic expect_outputs_low(input string when);
    if ({cmd_ready, ref_ready, tpl_ready, res_valid} !== 4'b0000)
      fail($sformatf("ready or res_valid not low %s (cmd %b ref %b tpl %b res_valid %b)", when,
                     cmd_ready, ref_ready, tpl_ready, res_valid));
  endtask

  task automatic take_command();
    int index;
    if (injecting) begin
      injected = 1'b1;
      $display("atmr_tb: cycle %0d extra CONFIG accepted with %0d CU packets queued", cycle, cus_accepted);
      return;
    end
    index = cmd_base[active] + cmd_index;
    if (cmd_role[index] == 2'(CONFIG_BEAT)) begin
      settings = {cmd_data[4:3], cmd_data[2:0]};
      if (results_done < cus_accepted)
        configs_in_flight++;
    end
    if (cmd_role[index] == 2'd2)
      cus_accepted++;
    cmd_index++;
  endtask

  task automatic take_reference();
    ref_index++;
    if (ref_index % WINDOW_BEATS == 0)
      $display("atmr_tb: cycle %0d window %0d/%0d in", cycle, ref_index / WINDOW_BEATS,
               ref_count[active] / WINDOW_BEATS);
  endtask

  task automatic take_template();
    int index;
    index = tpl_base[active] + tpl_index;
    if (tpl_cu[index] >= cus_accepted)
      fail($sformatf("template block %0d of CU %0d accepted before its CU packet", tpl_place[index],
                     tpl_cu[index]));
    if (tpl_place[index] == cu_blocks[res_base[active] + tpl_cu[index]] - 1)
      template_sets++;
    tpl_index++;
  endtask

  task automatic take_result();
    logic [127:0] expected;
    logic [127:0] mask;
    int index;
    string flags;
    if (results_done >= cus_accepted)
      fail($sformatf("res_valid high with no CU packet waiting for a result (%0d results, %0d CU packets)",
                     results_done, cus_accepted));
    if (res_ready === 1'b1) begin
      index = res_base[active] + results_done;
      expected = res_mem[index];
      mask = res_mask[index];
      if (res_partner[index] >= 0)
        expected = res_received[res_partner[index]];
      if ((^res_data) === 1'bx || (res_data & mask) !== (expected & mask)) begin
        if (res_partner[index] >= 0)
          $display("atmr_tb: result %0d must equal result %0d of the case", results_done,
                   res_partner[index] - res_base[active]);
        if (mask != '1)
          $display("atmr_tb: result %0d is checked only on bits %h", results_done, mask);
        $display("atmr_tb: result %0d (CU %s) expected %s", results_done, size_name(index),
                 describe_result(expected));
        $display("atmr_tb: result %0d (CU %s) received %s", results_done, size_name(index),
                 describe_result(res_data));
        fail($sformatf("result %0d of case %s differs from the expected one", results_done,
                       case_name[active]));
      end
      res_received[index] = res_data;
      result_cycle[results_done] = cycle;
      results_done++;
      flags = "";
      if (res_data[126])
        flags = {flags, ", unsupported"};
      if (res_data[127])
        flags = {flags, ", clamped"};
      $display("atmr_tb: cycle %0d result %0d/%0d ok, %s, sad %0d%s", cycle, results_done,
               res_count[active], size_name(index), res_data[125:108], flags);
    end
  endtask

  task automatic follow_reset();
    case (reset_stage)
      1: begin
        expect_outputs_low("after E0");
        if (rst_n === 1'b1)
          reset_stage = 2;
      end
      2: begin
        expect_outputs_low("before E3");
        reset_stage = 3;
      end
      3: begin
        if (cmd_ready !== 1'b1 || ref_ready !== 1'b1)
          fail($sformatf("cmd_ready %b ref_ready %b in the first cycle after E3, both must be high",
                         cmd_ready, ref_ready));
        if (tpl_ready !== 1'b0)
          fail("tpl_ready high after reset with no CU packet accepted");
        reset_stage = 0;
      end
      default: ;
    endcase
  endtask

  task automatic sample_edge();
    cycle++;
    if (!deliberate_hold)
      idle_cycles++;
    if (armed)
      judge_edge();

    // Start the reset sequence at E0
    if (reset_stage == 0 && rst_n !== 1'b1) begin
      e0_transfers = {res_fired, tpl_fired, ref_fired, cmd_fired};
      reset_stage = 1;
      reset_count++;
      armed = 1'b1;
      hold_pending = 1'b0;
      $display("atmr_tb: cycle %0d E0 of reset %0d, transfers at E0: cmd %b ref %b tpl %b res %b",
               cycle, reset_count, cmd_fired, ref_fired, tpl_fired, res_fired);
      start_case(next_slot);
      idle_cycles = 0;
    end

    if (idle_cycles > IDLE_LIMIT)
      fail($sformatf("no transfer on any stream for %0d cycles", IDLE_LIMIT));
    if (cycle > cycle_limit)
      fail($sformatf("run exceeds its limit of %0d cycles", cycle_limit));
  endtask

  // Outputs are judged only after the first E0
  task automatic judge_edge();
    int index;

    // Check the outputs once reset has acted
    if ((^{cmd_ready, ref_ready, tpl_ready, res_valid}) === 1'bx)
      fail($sformatf("unknown value on a ready output or res_valid (cmd %b ref %b tpl %b res_valid %b)",
                     cmd_ready, ref_ready, tpl_ready, res_valid));
    follow_reset();

    // Check that a stalled result holds
    if (hold_pending && (res_valid !== 1'b1 || res_data !== held_data))
      fail("res_valid or res_data changed while res_ready was low");

    cmd_fired = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    ref_fired = ref_valid === 1'b1 && ref_ready === 1'b1;
    tpl_fired = tpl_valid === 1'b1 && tpl_ready === 1'b1;
    res_fired = res_valid === 1'b1 && res_ready === 1'b1;

    // Count waits that the scenarios steer by
    index = tpl_base[active] + tpl_index;
    if (tpl_valid === 1'b1 && !tpl_fired && tpl_cu[index] >= cus_accepted) begin
      tpl_early_cycles++;
      tpl_early_total++;
    end else begin
      tpl_early_cycles = 0;
    end
    cmd_blocked_cycles = (cmd_valid === 1'b1 && !cmd_fired) ? cmd_blocked_cycles + 1 : 0;
    res_wait_cycles = (res_valid === 1'b1 && res_ready !== 1'b1) ? res_wait_cycles + 1 : 0;

    // Apply the transfers of this edge
    if (tpl_fired)
      take_template();
    if (ref_fired)
      take_reference();
    if (res_valid === 1'b1)
      take_result();
    if (cmd_fired)
      take_command();
    if (cmd_fired || ref_fired || tpl_fired || res_fired)
      idle_cycles = 0;

    hold_pending = res_valid === 1'b1 && res_ready !== 1'b1 && rst_n === 1'b1;
    held_data = res_data;
  endtask

  always @(posedge clk) begin
    edge_time = $realtime;
    if (!finished)
      sample_edge();
  end

  // Ready outputs and the result come from registers, so they change only at a rising edge
  always @(cmd_ready or ref_ready or tpl_ready or res_valid or res_data)
    if (armed && !finished && $realtime != edge_time)
      fail("a ready output or the result changed between rising edges of clk");

  // Stimulus at each falling edge
  task automatic drive_command();
    if (!restart) begin
      if (cmd_valid && !cmd_fired)
        return;
      if (cmd_fired)
        gap_left[CMD] = draw_gap(CMD);
    end
    injecting = 1'b0;
    if (gap_left[CMD] > 0) begin
      gap_left[CMD]--;
    end else if (cmd_allow && !injected && cus_accepted == inject_after &&
                 cmd_role[cmd_base[active] + cmd_index] != 2'd1 &&
                 cmd_role[cmd_base[active] + cmd_index] != 2'd2) begin
      injecting = 1'b1;
      inject_beat = {1'b0, 26'(next_random()), next_random(), settings};
      cmd_valid = 1'b1;
      cmd_data = inject_beat;
      return;
    end else if (cmd_allow && cmd_index < cmd_count[active]) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_mem[cmd_base[active] + cmd_index];
      return;
    end
    cmd_valid = 1'b0;
    cmd_data = {next_random(), next_random()};
  endtask

  task automatic drive_reference();
    if (!restart) begin
      if (ref_valid && !ref_fired)
        return;
      if (ref_fired)
        gap_left[REF] = draw_gap(REF);
    end
    if (gap_left[REF] > 0) begin
      gap_left[REF]--;
    end else if (ref_allow && ref_index < ref_count[active]) begin
      ref_valid = 1'b1;
      ref_data = ref_mem[ref_base[active] + ref_index];
      return;
    end
    ref_valid = 1'b0;
    ref_data = {next_random(), next_random(), next_random(), next_random()};
  endtask

  task automatic drive_template();
    if (!restart) begin
      if (tpl_valid && !tpl_fired)
        return;
      if (tpl_fired)
        gap_left[TPL] = draw_gap(TPL);
    end
    if (gap_left[TPL] > 0) begin
      gap_left[TPL]--;
    end else if (tpl_allow && tpl_index < tpl_count[active]) begin
      tpl_valid = 1'b1;
      tpl_data = tpl_mem[tpl_base[active] + tpl_index];
      return;
    end
    tpl_valid = 1'b0;
    tpl_data = {next_random(), next_random(), next_random(), next_random(), next_random()};
  endtask

  task automatic drive_result_ready();
    if (res_hold) begin
      res_ready = 1'b0;
    end else if (res_low_left > 0) begin
      res_low_left--;
      res_ready = 1'b0;
    end else if (res_low_percent > 0 && random_below(100) < res_low_percent) begin
      res_low_left = random_below(res_low_max);
      res_ready = 1'b0;
    end else begin
      res_ready = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (!finished && active >= 0) begin
      drive_command();
      drive_reference();
      drive_template();
      drive_result_ready();
      restart = 1'b0;
    end
  end

  // Scenario steps run at three quarters of the period, after the falling-edge stimulus and
  // before the next rising edge, so a step sees the valid and ready that the edge will sample.
  task automatic control_step();
    @(posedge clk);
    #(period_ns * 0.75);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      if (case_done())
        break;
      control_step();
    end
  endtask

  task automatic run_to_end();
    while (!case_done())
      control_step();
  endtask

  // Hold rst_n low for the given number of rising edges, the first of which is E0
  task automatic reset_into(input int slot, input int edges_low);
    next_slot = slot;
    rst_n = 1'b0;
    repeat (edges_low) control_step();
    rst_n = 1'b1;
  endtask

  task automatic drain_and_pass();
    $display("atmr_tb: cycle %0d all %0d results checked, watching %0d cycles for extra results", cycle,
             results_done, DRAIN_CYCLES);
    res_hold = 1'b0;
    res_low_percent = 0;
    repeat (DRAIN_CYCLES) control_step();
    pass();
  endtask

  task automatic set_full_rate();
    cmd_allow = 1'b1;
    ref_allow = 1'b1;
    tpl_allow = 1'b1;
    res_hold = 1'b0;
    res_low_percent = 0;
    res_low_left = 0;
    for (int s = 0; s < 3; s++) begin
      gap_percent[s] = 0;
      gap_max[s] = 1;
      pause_permille[s] = 0;
      start_delay[s] = 0;
    end
  endtask

  // Plain runs of one case
  task automatic run_plain(input string name);
    load_case(0, name);
    cycle_limit = 2 * case_cycles(0);
    reset_into(0, 4);
    run_to_end();
  endtask

  task automatic run_sizes();
    logic seen [3][3];
    int index;
    set_full_rate();
    load_case(0, "sizes");
    for (int w = 0; w < 3; w++)
      for (int h = 0; h < 3; h++)
        seen[w][h] = 1'b0;
    for (int k = 0; k < res_count[0]; k++) begin
      index = res_base[0] + k;
      if (cu_blocks[index] > 0)
        seen[cu_log2w[index] - 3][cu_log2h[index] - 3] = 1'b1;
    end
    for (int w = 0; w < 3; w++)
      for (int h = 0; h < 3; h++)
        if (!seen[w][h])
          fail($sformatf("case sizes has no %0dx%0d CU", 8 << w, 8 << h));
    cycle_limit = 2 * case_cycles(0);
    reset_into(0, 4);
    run_to_end();
    drain_and_pass();
  endtask

  task automatic run_random();
    string stream_name [3];
    stream_name[CMD] = "command";
    stream_name[REF] = "reference";
    stream_name[TPL] = "template";
    set_full_rate();
    for (int s = 0; s < 3; s++) begin
      gap_percent[s] = 10 + random_below(50);
      gap_max[s] = 1 + random_below(24);
      pause_permille[s] = random_below(8);
      start_delay[s] = random_below(200);
      $display("atmr_tb: %s stream gaps after %0d%% of beats, up to %0d cycles, long pauses %0d per mille, start after %0d",
               stream_name[s], gap_percent[s], gap_max[s], pause_permille[s], start_delay[s]);
    end
    res_low_percent = 5 + random_below(30);
    res_low_max = 1 + random_below(60);
    $display("atmr_tb: res_ready low on %0d%% of cycles for up to %0d cycles", res_low_percent, res_low_max);
    load_case(0, "random");
    cycle_limit = 4 * case_cycles(0);
    reset_into(0, 4);
    run_to_end();
    drain_and_pass();
  endtask

  // CUs derived from the loaded cases
  //
  // A derived CU reuses the window, templates and expected result of a source CU, changed in a
  // way whose effect on the result follows from the prediction rules. When the CU and the window
  // content move together by whole samples, with the edge samples replicated, every footprint
  // reads what it read before, provided that no footprint crosses the edge that the content moves
  // towards. When one component of all three CPMVs grows by 16 t and the CU moves by -t samples,
  // the reads stay the same and only the refined vectors move. Far outside the window every read
  // of an axis takes the same edge sample, so the distance of the CU cannot change its result.
  int derived_window_cus;
  int derived_cross_first;
  int derived_clamped_cus;
  int derived_translated_cus;
  int derived_far_cus;
  int derived_window_sources;

  function automatic longint clamp_long(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic logic [9:0] window_sample(input int window, input int column, input int row);
    return ref_mem[window + 6 * row + column / 12][10 * (column % 12) +: 10];
  endfunction

  task automatic put_window_sample(input int window, input int column, input int row, input logic [9:0] value);
    ref_mem[window + 6 * row + column / 12][10 * (column % 12) +: 10] = value;
  endtask

  // Source CU fields, with the axis as 0 for x and 1 for y
  function automatic longint cpmv(input int index, input int axis, input int point);
    logic [107:0] vectors;
    vectors = {cmd_mem[cu_command[index] + 2][53:0], cmd_mem[cu_command[index] + 1][53:0]};
    return longint'($signed(vectors[18 * (2 * point + axis) +: 18]));
  endfunction

  function automatic longint refined(input logic [127:0] result, input int axis, input int point);
    return longint'($signed(result[18 * (2 * point + axis) +: 18]));
  endfunction

  function automatic longint cu_rel(input int index, input int axis);
    logic [63:0] head;
    head = cmd_mem[cu_command[index]];
    if (axis == 0)
      return longint'(head[56:44]) - longint'($signed(head[30:17]));
    return longint'(head[43:31]) - longint'($signed(head[16:3]));
  endfunction

  function automatic string source_name(input int index);
    for (int slot = 0; slot < DERIVED; slot++)
      if (index >= res_base[slot] && index < res_base[slot] + res_count[slot])
        return $sformatf("%s CU %0d", case_name[slot], index - res_base[slot]);
    return "?";
  endfunction

  function automatic logic [17:0] saturate(input longint value);
    return 18'(clamp_long(value, -131072, 131071));
  endfunction

  // Subblock vector before clip18, with every CPMV component of the axis moved by shift
  function automatic longint field_vector(input int index, input int axis, input longint shift, input int centre_x,
                                          input int centre_y);
    longint base;
    longint across;
    longint down;
    base = cpmv(index, axis, 0) + shift;
    across = (cpmv(index, axis, 1) - cpmv(index, axis, 0)) <<< (7 - cu_log2w[index]);
    down = (cpmv(index, axis, 2) - cpmv(index, axis, 0)) <<< (7 - cu_log2h[index]);
    return ((base <<< 7) + across * centre_x + down * centre_y + 64) >>> 7;
  endfunction

  // First and last sample that the footprints of all blocks reach on one axis, for offsets from
  // offset_low to offset_high. clipped tells that clip18 acts on some subblock vector.
  task automatic footprint_span(input int index, input int axis, input longint rel, input longint shift,
                                input longint offset_low, input longint offset_high,
                                output longint first, output longint last, output logic clipped);
    int above;
    int place [2];
    int centre [2];
    longint vector;
    longint position;
    above = 1 << (cu_log2w[index] - 2);
    first = 64'sh7fffffffffffffff;
    last = -64'sh7fffffffffffffff;
    clipped = 1'b0;
    for (int block = 0; block < cu_blocks[index]; block++) begin
      if (block < above) begin
        place[0] = 4 * block;
        place[1] = -4;
        centre[0] = 4 * block + 2;
        centre[1] = 2;
      end else begin
        place[0] = -4;
        place[1] = 4 * (block - above);
        centre[0] = 2;
        centre[1] = 4 * (block - above) + 2;
      end
      vector = field_vector(index, axis, shift, centre[0], centre[1]);
      if (vector < -131072 || vector > 131071)
        clipped = 1'b1;
      position = 16 * (rel + place[axis]) + clamp_long(vector, -131072, 131071);
      if ((position + offset_low) >>> 4 < first)
        first = (position + offset_low) >>> 4;
      if (((position + offset_high) >>> 4) + 4 > last)
        last = ((position + offset_high) >>> 4) + 4;
    end
  endtask

  function automatic int diamond_rounds(input logic [4:0] settings);
    return settings[2:0] == 3'd7 ? 6 : int'(settings[2:0]);
  endfunction

  // Best offset of a result, from a refined component that did not saturate
  function automatic logic best_offset(input int index, input int axis, output longint offset);
    longint value;
    offset = 0;
    for (int point = 0; point < 3; point++) begin
      value = refined(res_mem[index], axis, point);
      if (value > -131072 && value < 131071) begin
        offset = value - cpmv(index, axis, point);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Offsets evaluated by a search of at most one diamond round. Its path follows from the best
  // offset alone: a diamond move is a multiple of 16, a quarter-pel step a multiple of 4.
  task automatic short_search_span(input int index, output longint low [2], output longint high [2],
                                   output logic known);
    longint best [2];
    longint first [2];
    longint second [2];
    longint distance;
    int rounds;
    logic quarter;
    logic sixteenth;
    known = 1'b0;
    for (int axis = 0; axis < 2; axis++) begin
      low[axis] = 0;
      high[axis] = 0;
    end
    rounds = diamond_rounds(cu_settings[index]);
    quarter = cu_settings[index][3];
    sixteenth = cu_settings[index][4];
    if (rounds > 1 || cu_blocks[index] == 0)
      return;
    if (!best_offset(index, 0, best[0]) || !best_offset(index, 1, best[1]))
      return;

    // Walk the rounds
    for (int axis = 0; axis < 2; axis++) begin
      first[axis] = 0;
      if (rounds == 1) begin
        low[axis] = -32;
        high[axis] = 32;
        first[axis] = ((best[axis] + 8) >>> 4) <<< 4;
      end
      second[axis] = first[axis];
      if (quarter) begin
        low[axis] = first[axis] - 4 < low[axis] ? first[axis] - 4 : low[axis];
        high[axis] = first[axis] + 4 > high[axis] ? first[axis] + 4 : high[axis];
        second[axis] = first[axis] + (((best[axis] - first[axis] + 2) >>> 2) <<< 2);
      end
      if (sixteenth) begin
        low[axis] = second[axis] - 1 < low[axis] ? second[axis] - 1 : low[axis];
        high[axis] = second[axis] + 1 > high[axis] ? second[axis] + 1 : high[axis];
      end
    end

    // Check that the best offset lies on such a path
    distance = (first[0] < 0 ? -first[0] : first[0]) + (first[1] < 0 ? -first[1] : first[1]);
    if (distance != 0 && distance != 32)
      fail($sformatf("%s: best offset (%0d, %0d) is off the path of one diamond round", source_name(index),
                     best[0], best[1]));
    if (second[0] != first[0] && second[1] != first[1] || second[0] - first[0] > 4 || first[0] - second[0] > 4
        || second[1] - first[1] > 4 || first[1] - second[1] > 4)
      fail($sformatf("%s: best offset (%0d, %0d) needs a quarter-pel step off the cross", source_name(index),
                     best[0], best[1]));
    for (int axis = 0; axis < 2; axis++)
      if (best[axis] - second[axis] > (sixteenth ? 1 : 0) || second[axis] - best[axis] > (sixteenth ? 1 : 0))
        fail($sformatf("%s: best offset (%0d, %0d) is off the path of its settings %b", source_name(index),
                       best[0], best[1], cu_settings[index]));
    if (best[0] != second[0] && best[1] != second[1])
      fail($sformatf("%s: best offset (%0d, %0d) needs a sixteenth-pel step off the cross", source_name(index),
                     best[0], best[1]));
    known = 1'b1;
  endtask

  // Command beat 0 with the CU at (rel_x, rel_y) from its window base, keeping cu_x and cu_y
  // where the window base allows it
  task automatic place_head(input logic [63:0] head, input longint rel_x, input longint rel_y,
                            output logic [63:0] placed, output logic ok);
    longint rel [2];
    longint cu [2];
    longint window [2];
    rel[0] = rel_x;
    rel[1] = rel_y;
    cu[0] = longint'(head[56:44]);
    cu[1] = longint'(head[43:31]);
    ok = 1'b1;
    for (int axis = 0; axis < 2; axis++) begin
      window[axis] = cu[axis] - rel[axis];
      if (window[axis] < -8192 || window[axis] > 8191) begin
        window[axis] = -rel[axis] < -8192 ? -8192 : -rel[axis];
        cu[axis] = rel[axis] + window[axis];
      end
      if (cu[axis] < 0 || cu[axis] > 8191 || window[axis] < -8192 || window[axis] > 8191)
        ok = 1'b0;
    end
    placed = head;
    placed[56:44] = 13'(cu[0]);
    placed[43:31] = 13'(cu[1]);
    placed[30:17] = 14'(window[0]);
    placed[16:3] = 14'(window[1]);
  endtask

  task automatic open_derived(input string name);
    case_name[DERIVED] = name;
    cmd_base[DERIVED] = cmd_top;
    ref_base[DERIVED] = ref_top;
    tpl_base[DERIVED] = tpl_top;
    res_base[DERIVED] = res_top;
    cmd_count[DERIVED] = 0;
    ref_count[DERIVED] = 0;
    tpl_count[DERIVED] = 0;
    res_count[DERIVED] = 0;
  endtask

  // Append a CONFIG beat, the CU packet, the moved window and the source's templates
  task automatic push_cu(input int source, input logic [4:0] settings, input logic [63:0] head,
                         input logic [63:0] first_mv, input logic [63:0] second_mv, input int shift_x,
                         input int shift_y, input logic [127:0] expected, input logic [127:0] mask,
                         input int partner);
    int command;
    int window;
    int result;
    if (cmd_top + cmd_count[DERIVED] + 4 >= CMD_DEPTH || ref_top + ref_count[DERIVED] + WINDOW_BEATS >= REF_DEPTH ||
        tpl_top + tpl_count[DERIVED] + 16 >= TPL_DEPTH || res_top + res_count[DERIVED] + 1 >= RES_DEPTH)
      fail("derived CUs do not fit the bench's vector memories");

    // Write the packets, with noise in the ignored bits
    command = cmd_base[DERIVED] + cmd_count[DERIVED];
    cmd_mem[command] = {1'b0, 27'(next_random()), 31'(next_random()), settings};
    cmd_mem[command + 1] = head;
    cmd_mem[command + 2] = {10'(next_random()), first_mv[53:0]};
    cmd_mem[command + 3] = {10'(next_random()), second_mv[53:0]};
    cmd_count[DERIVED] += 4;

    // Move the window content with the CU
    window = ref_base[DERIVED] + ref_count[DERIVED];
    for (int beat = 0; beat < WINDOW_BEATS; beat++)
      ref_mem[window + beat] = {next_random(), next_random(), next_random(), next_random()};
    for (int place = 0; place < 64 * 64; place++)
      put_window_sample(window, place % 64, place / 64,
                        window_sample(cu_window[source], int'(clamp_long(place % 64 - shift_x, 0, 63)),
                                      int'(clamp_long(place / 64 - shift_y, 0, 63))));
    ref_count[DERIVED] += WINDOW_BEATS;

    // Copy the templates and set the expectation
    for (int block = 0; block < cu_blocks[source]; block++)
      tpl_mem[tpl_base[DERIVED] + tpl_count[DERIVED] + block] = tpl_mem[cu_template[source] + block];
    tpl_count[DERIVED] += cu_blocks[source];
    result = res_base[DERIVED] + res_count[DERIVED];
    res_mem[result] = expected;
    res_mask[result] = mask;
    res_partner[result] = partner;
    res_count[DERIVED]++;
  endtask

  task automatic close_derived();
    cmd_top += cmd_count[DERIVED] + 1;
    ref_top += ref_count[DERIVED] + 1;
    tpl_top += tpl_count[DERIVED] + 1;
    res_top += res_count[DERIVED] + 1;
    parse_commands(DERIVED);
    summarize_case(DERIVED);
  endtask

  // Move a source CU and its window content by (shift_x, shift_y) samples
  task automatic push_moved(input int index, input longint shift_x, input longint shift_y, input string why,
                            output logic ok);
    logic [63:0] head;
    place_head(cmd_mem[cu_command[index]], cu_rel(index, 0) + shift_x, cu_rel(index, 1) + shift_y, head, ok);
    if (!ok)
      return;
    $display("atmr_tb: derived CU %0d: %s moved by (%0d, %0d), %s", res_count[DERIVED], source_name(index),
             shift_x, shift_y, why);
    push_cu(index, cu_settings[index], head, cmd_mem[cu_command[index] + 1], cmd_mem[cu_command[index] + 2],
            int'(shift_x), int'(shift_y), res_mem[index], '1, -1);
  endtask

  // Put the footprints of a short search exactly on each edge of the window
  task automatic derive_window_edges(input int index, input int rounds_wanted);
    longint low [2];
    longint high [2];
    longint first [2];
    longint last [2];
    logic clipped [2];
    logic known;
    logic outside;
    logic ok [4];
    if (cu_blocks[index] == 0 || diamond_rounds(cu_settings[index]) != rounds_wanted)
      return;
    short_search_span(index, low, high, known);
    if (!known)
      return;
    for (int axis = 0; axis < 2; axis++)
      footprint_span(index, axis, cu_rel(index, axis), 0, low[axis], high[axis], first[axis], last[axis],
                     clipped[axis]);
    if (clipped[0] || clipped[1])
      return;
    outside = first[0] < 0 || last[0] > 63 || first[1] < 0 || last[1] > 63;
    if (outside != res_mem[index][127])
      fail($sformatf("%s: footprints span columns %0d to %0d and rows %0d to %0d, against clamp bit %b",
                     source_name(index), first[0], last[0], first[1], last[1], res_mem[index][127]));
    if (outside || derived_window_sources >= WINDOW_SOURCES)
      return;
    push_moved(index, -first[0], 0, "footprints from column 0", ok[0]);
    push_moved(index, 63 - last[0], 0, "footprints up to column 63", ok[1]);
    push_moved(index, 0, -first[1], "footprints from row 0", ok[2]);
    push_moved(index, 0, 63 - last[1], "footprints up to row 63", ok[3]);
    derived_window_cus += int'(ok[0]) + int'(ok[1]) + int'(ok[2]) + int'(ok[3]);
    derived_window_sources++;
    if (ok[2] && diamond_rounds(cu_settings[index]) == 0 && cu_settings[index][4:3] != 2'b00)
      derived_cross_first++;
  endtask

  // Slide a CU away from an edge that it crosses, by one to three samples. The first round still
  // crosses that edge, so the clamp bit stays set, and the far side bounds the whole search.
  task automatic derive_clamped_shifts(input int index);
    int rounds;
    longint reach;
    longint first_reach;
    longint bound_first [2];
    longint bound_last [2];
    longint round_first [2];
    longint round_last [2];
    logic clipped;
    logic ok;
    rounds = diamond_rounds(cu_settings[index]);
    reach = 32 * rounds + (cu_settings[index][3] ? 4 : 0) + (cu_settings[index][4] ? 1 : 0);
    first_reach = rounds > 0 ? 32 : (cu_settings[index][3] ? 4 : (cu_settings[index][4] ? 1 : 0));
    if (cu_blocks[index] == 0)
      return;
    for (int axis = 0; axis < 2; axis++) begin
      footprint_span(index, axis, cu_rel(index, axis), 0, -reach, reach, bound_first[axis], bound_last[axis],
                     clipped);
      if (clipped)
        return;
      footprint_span(index, axis, cu_rel(index, axis), 0, -first_reach, first_reach, round_first[axis],
                     round_last[axis], clipped);
      if ((round_first[axis] < 0 || round_last[axis] > 63) && !res_mem[index][127])
        fail($sformatf("%s: its first round leaves the window but its clamp bit is clear", source_name(index)));
    end
    for (int axis = 0; axis < 2; axis++) begin
      for (int step = 1; step <= 3; step++) begin
        if (derived_clamped_cus >= CLAMPED_CUS)
          return;
        if (round_first[axis] + step < 0 && bound_last[axis] + step <= 63) begin
          push_moved(index, axis == 0 ? step : 0, axis == 1 ? step : 0, "first round still clamped", ok);
          derived_clamped_cus += int'(ok);
        end
        if (round_last[axis] - step > 63 && bound_first[axis] - step >= 0) begin
          push_moved(index, axis == 0 ? -step : 0, axis == 1 ? -step : 0, "first round still clamped", ok);
          derived_clamped_cus += int'(ok);
        end
      end
    end
  endtask

  // Move one component of all CPMVs so that one refined vector lands on target, or failing that
  // within 15 of it on the inside, where saturation must not act yet
  task automatic derive_translation(input int axis, input int point, input longint target);
    longint best;
    longint shift;
    longint first;
    longint last;
    logic clipped;
    logic fits;
    logic ok;
    logic [63:0] head;
    logic [107:0] vectors;
    logic [127:0] expected;
    int index;
    longint landing;
    for (int pass = 0; pass < 2; pass++) begin
      for (index = 0; index < res_top; index++) begin
        if (cu_blocks[index] == 0 || !best_offset(index, axis, best))
          continue;
        if (pass == 0 && ((target - cpmv(index, axis, point) - best) & 64'd15) != 0)
          continue;
        shift = ((target - cpmv(index, axis, point) - best) >>> 4) <<< 4;
        if (target < 0)
          shift = ((target - cpmv(index, axis, point) - best + 15) >>> 4) <<< 4;
        landing = cpmv(index, axis, point) + best + shift;
        fits = 1'b1;
        for (int other = 0; other < 3; other++)
          if (cpmv(index, axis, other) + shift < -131072 || cpmv(index, axis, other) + shift > 131071)
            fits = 1'b0;
        footprint_span(index, axis, cu_rel(index, axis), 0, 0, 0, first, last, clipped);
        if (clipped)
          fits = 1'b0;
        footprint_span(index, axis, cu_rel(index, axis), shift, 0, 0, first, last, clipped);
        if (clipped || !fits)
          continue;
        place_head(cmd_mem[cu_command[index]], cu_rel(index, 0) - (axis == 0 ? shift / 16 : 0),
                   cu_rel(index, 1) - (axis == 1 ? shift / 16 : 0), head, ok);
        if (!ok)
          continue;

        // Build the packet and the expected refined vectors
        vectors = {cmd_mem[cu_command[index] + 2][53:0], cmd_mem[cu_command[index] + 1][53:0]};
        expected = res_mem[index];
        for (int other = 0; other < 3; other++) begin
          vectors[18 * (2 * other + axis) +: 18] = 18'(cpmv(index, axis, other) + shift);
          expected[18 * (2 * other + axis) +: 18] = saturate(cpmv(index, axis, other) + shift + best);
        end
        $display("atmr_tb: derived CU %0d: %s with CPMV %s moved by %0d, refined mv%0d%s lands on %0d",
                 res_count[DERIVED], source_name(index), axis == 0 ? "x" : "y", shift, point,
                 axis == 0 ? "x" : "y", landing);
        push_cu(index, cu_settings[index], head, {10'd0, vectors[53:0]}, {10'd0, vectors[107:54]}, 0, 0,
                expected, '1, -1);
        derived_translated_cus++;
        return;
      end
    end
    fail($sformatf("no loaded CU can carry refined mv%0d%s to %0d", point, axis == 0 ? "x" : "y", target));
  endtask

  // Two CUs with zero CPMVs that read only replicated edge samples of one axis, one near the
  // window and one far beyond the range that the warp keeps of a block position
  task automatic derive_far_pair(input int axis, input longint near, input longint far);
    logic [63:0] head;
    logic [127:0] expected;
    logic ok;
    int source;
    int partner;
    source = -1;
    for (int index = res_base[0]; index < res_base[0] + res_count[0]; index++)
      if (source < 0 && cu_log2w[index] == 3 && cu_log2h[index] == 3)
        source = index;
    if (source < 0)
      fail("no 8x8 CU to derive the far CUs from");
    expected = '0;
    expected[127] = 1'b1;
    for (int member = 0; member < 2; member++) begin
      place_head(cmd_mem[cu_command[source]], axis == 0 ? (member == 0 ? near : far) : 28,
                 axis == 1 ? (member == 0 ? near : far) : 28, head, ok);
      if (!ok)
        fail("far CU position does not fit the packet");
      $display("atmr_tb: derived CU %0d: 8x8 CU of %s at %0d samples in %s, %s", res_count[DERIVED],
               source_name(source), member == 0 ? near : far, axis == 0 ? "x" : "y",
               member == 0 ? string'("every read replicated") : string'("same result as the CU before"));
      partner = res_base[DERIVED] + res_count[DERIVED] - 1;
      if (member == 0)
        push_cu(source, RESET_SETTINGS, head, '0, '0, 0, 0, expected, {2'b11, 126'd0}, -1);
      else
        push_cu(source, RESET_SETTINGS, head, '0, '0, 0, 0, '0, '1, partner);
      derived_far_cus++;
    end
  endtask

  // Run the derived CUs straight after the case before, without a reset
  task automatic run_derived();
    derived_window_cus = 0;
    derived_cross_first = 0;
    derived_clamped_cus = 0;
    derived_translated_cus = 0;
    derived_far_cus = 0;
    derived_window_sources = 0;
    load_case(1, "config");
    load_case(2, "random");
    open_derived({case_name[0], "/derived"});
    for (int rounds = 0; rounds < 2; rounds++)
      for (int index = 0; index < res_top; index++)
        derive_window_edges(index, rounds);
    for (int index = 0; index < res_top; index++)
      derive_clamped_shifts(index);
    for (int axis = 0; axis < 2; axis++)
      for (int point = 0; point < 3; point++) begin
        derive_translation(axis, point, -131071);
        derive_translation(axis, point, 131071);
      end
    derive_far_pair(0, 86, 400);
    derive_far_pair(0, -25, -400);
    derive_far_pair(1, 86, 400);
    derive_far_pair(1, -25, -400);
    close_derived();
    $display("atmr_tb: %0d CUs on window edges (%0d sources with a cross round first), %0d slid off a clamped edge, %0d with moved CPMVs, %0d far outside",
             derived_window_cus, derived_cross_first, derived_clamped_cus, derived_translated_cus,
             derived_far_cus);
    if (derived_cross_first == 0)
      fail("the loaded cases hold no short search with a cross round first to put on the top edge");
    if (derived_clamped_cus == 0)
      fail("the loaded cases hold no clamped CU that can slide off its edge");

    cycle_limit = cycle + 2 * case_cycles(DERIVED);
    start_case(DERIVED);
    idle_cycles = 0;
    run_to_end();
  endtask

  task automatic run_edges();
    int clamped;
    set_full_rate();
    load_case(0, "edges");
    clamped = 0;
    for (int k = 0; k < res_count[0]; k++)
      if (res_mem[res_base[0] + k][127])
        clamped++;
    if (clamped == 0)
      fail("case edges has no result with the clamped bit set");
    cycle_limit = 2 * case_cycles(0);
    reset_into(0, 4);
    run_to_end();
    run_derived();
    drain_and_pass();
  endtask

  task automatic run_config();
    set_full_rate();
    run_plain("config");
    $display("atmr_tb: %0d CONFIG beats accepted while a CU was queued or running", configs_in_flight);
    if (configs_in_flight == 0)
      fail("no CONFIG beat arrived while a CU was in flight");
    drain_and_pass();
  endtask

  task automatic run_schedule();
    set_full_rate();
    run_plain("schedule");
    drain_and_pass();
  endtask

  // Diamond searches moved on by the last candidate of a round, with the cross rounds off. The case
  // ends with the same CU under the round limits 6 and 1, where the first diamond round keeps the
  // centre, so a limit above the rounds that run must cost no cycles.
  task automatic run_moves();
    int count;
    int twin;
    int single;
    int twin_interval;
    int single_interval;
    logic same;
    set_full_rate();
    load_case(0, "moves");
    count = res_count[0];
    if (count < 4)
      fail("case moves needs four or more CUs");
    twin = res_base[0] + count - 2;
    single = res_base[0] + count - 1;
    same = 1'b1;
    for (int beat = 0; beat < 3; beat++)
      if (cmd_mem[cu_command[twin] + beat] != cmd_mem[cu_command[single] + beat])
        same = 1'b0;
    if (!same || diamond_rounds(cu_settings[twin]) != 6 || diamond_rounds(cu_settings[single]) != 1)
      fail("case moves does not end with one CU under the round limits 6 and 1");
    cycle_limit = 2 * case_cycles(0);
    reset_into(0, 4);
    run_to_end();

    // Compare the last two intervals
    twin_interval = result_cycle[count - 2] - result_cycle[count - 3];
    single_interval = result_cycle[count - 1] - result_cycle[count - 2];
    $display("atmr_tb: round limit 6 took %0d cycles, round limit 1 took %0d cycles", twin_interval,
             single_interval);
    if (twin_interval != single_interval)
      fail($sformatf("a CU under the round limit 6 took %0d cycles and under the limit 1 %0d, with one diamond round in both",
                     twin_interval, single_interval));
    drain_and_pass();
  endtask

  // Templates ahead of commands, and commands ahead of everything
  task automatic run_order();
    int unsupported_then_supported;
    set_full_rate();
    load_case(0, "order");
    if (res_count[0] < 9)
      fail("case order needs nine or more CU packets");
    unsupported_then_supported = 0;
    for (int k = 0; k + 1 < res_count[0]; k++)
      if (cu_blocks[res_base[0] + k] == 0 && cu_blocks[res_base[0] + k + 1] > 0)
        unsupported_then_supported++;
    if (unsupported_then_supported == 0)
      fail("case order has no unsupported CU followed by a supported one");
    if (tpl_cu[tpl_base[0] + tpl_count[0] - 1] < 8)
      fail("case order has no supported CU after its eighth CU packet");
    cycle_limit = 3 * case_cycles(0);

    // Send commands alone until eight CU packets are in and the stream stalls. A CONFIG beat that
    // repeats the settings in force goes in after the eighth CU packet, so the results stay the same.
    ref_allow = 1'b0;
    tpl_allow = 1'b0;
    inject_after = 8;
    reset_into(0, 4);
    while (!(cus_accepted >= 8 && injected && cmd_blocked_cycles >= 64)) begin
      if (cmd_blocked_cycles >= 500 && injecting)
        fail("CONFIG beat not accepted while the descriptor FIFO holds eight CUs");
      if (cmd_blocked_cycles >= 500)
        fail($sformatf("cmd_ready stays low with %0d CU packets accepted and no window or template beat sent",
                       cus_accepted));
      control_step();
    end
    $display("atmr_tb: cycle %0d %0d CU packets accepted before any window or template beat", cycle,
             cus_accepted);
    if (cus_accepted != 8)
      fail($sformatf("%0d CU packets accepted with no window or template beat, eight is the limit",
                     cus_accepted));

    // Hold commands and let templates catch up and wait for theirs
    cmd_allow = 1'b0;
    ref_allow = 1'b1;
    tpl_allow = 1'b1;
    while (tpl_early_cycles < 32 && tpl_index < tpl_count[0])
      control_step();
    $display("atmr_tb: cycle %0d template beat of CU %0d held %0d cycles ahead of its CU packet", cycle,
             tpl_cu[tpl_base[0] + tpl_index], tpl_early_cycles);

    // Release commands slowly so templates keep running ahead
    gap_percent[CMD] = 60;
    gap_max[CMD] = 60;
    cmd_allow = 1'b1;
    run_to_end();
    $display("atmr_tb: template beats waited %0d cycles in all for their CU packets", tpl_early_total);
    if (tpl_early_total < 32)
      fail("templates never ran ahead of their CU packets");
    drain_and_pass();
  endtask

  // Starve each stream in turn while the others run ahead
  task automatic report_stall(input string phase);
    $display("atmr_tb: cycle %0d %s: CU packets %0d, windows %0d, template sets %0d, results %0d", cycle,
             phase, cus_accepted, ref_index / WINDOW_BEATS, template_sets, results_done);
  endtask

  // The idle watchdog pauses while a stream is held on purpose and runs in the free stretch
  task automatic run_stalls();
    string name;
    int round;
    set_full_rate();
    name = "random";
    void'($value$plusargs("case=%s", name));
    load_case(0, name);
    cycle_limit = 6 * case_cycles(0);
    reset_into(0, 4);
    round = 0;
    while (!case_done()) begin
      round++;
      deliberate_hold = 1'b1;
      cmd_allow = 1'b0;
      report_stall($sformatf("round %0d, command stream starved", round));
      wait_cycles(1500);
      if (round == 1 && ref_count[0] > 2 * WINDOW_BEATS && ref_index != 2 * WINDOW_BEATS)
        fail($sformatf("%0d window beats accepted before any CU packet, two windows expected", ref_index));
      cmd_allow = 1'b1;

      ref_allow = 1'b0;
      report_stall($sformatf("round %0d, reference stream starved", round));
      wait_cycles(1500);
      ref_allow = 1'b1;

      tpl_allow = 1'b0;
      report_stall($sformatf("round %0d, template stream starved", round));
      wait_cycles(1500);
      tpl_allow = 1'b1;

      res_hold = 1'b1;
      report_stall($sformatf("round %0d, res_ready held low", round));
      wait_cycles(2000);
      res_hold = 1'b0;
      deliberate_hold = 1'b0;
      report_stall($sformatf("round %0d, all streams free", round));
      wait_cycles(1000);
    end
    drain_and_pass();
  endtask

  // Resets in mid-traffic, each followed by a checked run of reset/b
  function automatic logic reset_point_reached(input int target, input int target_unit);
    int index;
    case (target)
      CMD: begin
        index = cmd_base[active] + cmd_index;
        return cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_role[index] == 2'd1 &&
               cmd_cu[index] >= target_unit;
      end
      REF:
        return ref_valid === 1'b1 && ref_ready === 1'b1 &&
               ref_index == target_unit * WINDOW_BEATS + WINDOW_BEATS / 2 - 1;
      TPL: begin
        index = tpl_base[active] + tpl_index;
        return tpl_valid === 1'b1 && tpl_ready === 1'b1 && tpl_cu[index] == target_unit &&
               tpl_place[index] == 1;
      end
      default:
        return res_wait_cycles >= 64;
    endcase
  endfunction

  // Time the first result of a case from the end of a reset, then repeat that start and let rst_n
  // fall for a single edge at each of the five edges before the result. The stimulus runs at full
  // rate from the reset, so the CU ends in the same cycle every time. Case reset/b follows each of
  // these resets and is checked to its end.
  task automatic single_edge_resets(input int slot);
    int result_edge;
    cycle_limit = cycle + 8 * (case_cycles(slot) + case_cycles(1));
    set_full_rate();
    reset_into(slot, 3);
    result_edge = 0;
    while (res_valid !== 1'b1) begin
      if (result_edge > case_cycles(slot))
        fail($sformatf("no result of case %s within %0d cycles of its reset", case_name[slot], result_edge));
      control_step();
      result_edge++;
    end
    $display("atmr_tb: cycle %0d first result of case %s %0d edges after its reset", cycle, case_name[slot],
             result_edge);
    for (int lead = 1; lead <= 5; lead++) begin
      set_full_rate();
      reset_into(slot, 3);
      repeat (result_edge - lead) control_step();
      reset_into(1, 1);
      $display("atmr_tb: cycle %0d single-edge reset at edge %0d of case %s, case reset/b from its start", cycle,
               result_edge - lead + 1, case_name[slot]);
      run_to_end();
      $display("atmr_tb: cycle %0d case reset/b complete", cycle);
    end
  endtask

  task automatic run_reset();
    string point_name [5];
    int edges_low [5];
    int target;
    int target_unit;
    int supported_seen;
    set_full_rate();
    load_case(0, "reset/a");
    load_case(1, "reset/b");
    if (res_count[0] < 2 || tpl_count[0] == 0)
      fail("case reset/a needs two or more CUs and some template blocks");
    cycle_limit = 6 * (case_cycles(0) + case_cycles(1));
    point_name[0] = "mid command packet";
    point_name[1] = "mid window";
    point_name[2] = "mid template set";
    point_name[3] = "with a result waiting";
    point_name[4] = "on a result transfer";
    edges_low[0] = 2;
    edges_low[1] = 3;
    edges_low[2] = 5;
    edges_low[3] = 2;
    edges_low[4] = 4;
    reset_into(0, 4);

    for (int point = 0; point < 5; point++) begin
      $display("atmr_tb: cycle %0d reset point %0d: case reset/a until a reset %s", cycle, point + 1,
               point_name[point]);
      set_full_rate();
      target = point < 3 ? point : RES;
      target_unit = 0;
      case (point)
        0: begin
          target_unit = 1;
          cmd_allow = 1'b0;
          while (ref_index < 100)
            control_step();
          cmd_allow = 1'b1;
        end
        1: target_unit = 1;
        2: begin
          supported_seen = 0;
          target_unit = -1;
          for (int k = 0; k < res_count[0]; k++)
            if (cu_blocks[res_base[0] + k] > 0) begin
              if (supported_seen < 2)
                target_unit = k;
              supported_seen++;
            end
        end
        3: res_hold = 1'b1;
        default: ;
      endcase

      // Wait for the reset point
      while (!(point == 4 ? res_valid === 1'b1 && res_ready === 1'b1
                          : reset_point_reached(target, target_unit))) begin
        if (case_done())
          fail($sformatf("case reset/a ended before the reset point %s", point_name[point]));
        control_step();
      end
      reset_into(1, edges_low[point]);
      if (point != 3 && !e0_transfers[target])
        fail($sformatf("no transfer at E0 for the reset %s", point_name[point]));
      if (point == 3 && e0_transfers[RES])
        fail("the waiting result transferred at E0");
      $display("atmr_tb: cycle %0d reset %s done, rst_n low for %0d edges, case reset/b from its start", cycle,
               point_name[point], edges_low[point]);

      // Run reset/b to its end from the first cycle that allows a transfer
      set_full_rate();
      run_to_end();
      $display("atmr_tb: cycle %0d case reset/b complete after the reset %s", cycle, point_name[point]);
      if (point < 4) begin
        repeat (20) control_step();
        reset_into(0, 3);
      end
    end

    // Add a case that starts with an unsupported CU, for the single-edge resets
    load_case(2, "sizes");
    open_derived("reset/unsupported");
    for (int index = res_base[2]; index < res_base[2] + res_count[2]; index++)
      if (cu_blocks[index] == 0 && res_count[DERIVED] == 0)
        push_cu(index, cu_settings[index], cmd_mem[cu_command[index]], cmd_mem[cu_command[index] + 1],
                cmd_mem[cu_command[index] + 2], 0, 0, res_mem[index], '1, -1);
    if (res_count[DERIVED] == 0)
      fail("case sizes has no unsupported CU");
    close_derived();

    single_edge_resets(0);
    single_edge_resets(DERIVED);
    drain_and_pass();
  endtask

  // Sustained worst-case CUs at full rate
  task automatic run_workload();
    int count;
    int largest;
    int mean;
    int limit;
    set_full_rate();
    load_case(0, "workload");
    for (int k = 0; k < res_count[0]; k++)
      if (cu_log2w[res_base[0] + k] != 5 || cu_log2h[res_base[0] + k] != 5)
        fail($sformatf("case workload holds a CU of %s, not 32x32", size_name(res_base[0] + k)));
    if (res_count[0] < 4)
      fail("case workload needs four or more CUs to measure the interval");
    cycle_limit = 2 * case_cycles(0);
    reset_into(0, 4);
    run_to_end();

    // Average the intervals between results after the second one, rounded up, because the first
    // results still include the pipeline fill. Hold the longest interval to the target, which
    // +cu_limit can lower, and to the bound of the Ubatuba-ATMR warp schedule.
    count = res_count[0];
    largest = 0;
    for (int k = 2; k < count; k++)
      if (result_cycle[k] - result_cycle[k - 1] > largest)
        largest = result_cycle[k] - result_cycle[k - 1];
    mean = (result_cycle[count - 1] - result_cycle[1] + count - 3) / (count - 2);
    $display("atmr_tb: %0d CUs, results %0d to %0d take %0d cycles, longest interval %0d cycles", count, 3,
             count, result_cycle[count - 1] - result_cycle[1], largest);
    $display("FIGURE cu_cycles %0d", mean);
    limit = CU_TARGET;
    void'($value$plusargs("cu_limit=%d", limit));
    $display("atmr_tb: %0d lanes, limit %0d cycles per CU, warp schedule bound %0d", LANES, limit, CU_SCHEDULE);
    if (largest > limit)
      fail($sformatf("a worst-case CU took %0d cycles in a sustained stream, the limit is %0d", largest, limit));
    if (largest > CU_SCHEDULE)
      fail($sformatf("a worst-case CU took %0d cycles in a sustained stream, the warp schedule's bound is %0d",
                     largest, CU_SCHEDULE));
    drain_and_pass();
  endtask

  // Main sequence
  initial begin
    // Hold reset and idle inputs from time zero
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    tpl_valid = 1'b0;
    tpl_data = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;

    // Clear the bench state
    next_slot = 0;
    cmd_index = 0;
    ref_index = 0;
    tpl_index = 0;
    results_done = 0;
    cus_accepted = 0;
    template_sets = 0;
    configs_in_flight = 0;
    settings = 5'b11110;
    inject_after = -1;
    injecting = 1'b0;
    injected = 1'b0;
    inject_beat = '0;
    cmd_fired = 1'b0;
    ref_fired = 1'b0;
    tpl_fired = 1'b0;
    res_fired = 1'b0;
    e0_transfers = '0;
    restart = 1'b0;
    hold_pending = 1'b0;
    held_data = '0;
    reset_stage = 0;
    reset_count = 0;
    cycle = 0;
    cycle_limit = 100000;
    idle_cycles = 0;
    cmd_blocked_cycles = 0;
    tpl_early_cycles = 0;
    tpl_early_total = 0;
    res_wait_cycles = 0;
    deliberate_hold = 1'b0;
    cmd_top = 0;
    ref_top = 0;
    tpl_top = 0;
    res_top = 0;
    for (int s = 0; s < SLOTS; s++) begin
      case_name[s] = "";
      cmd_count[s] = 0;
      ref_count[s] = 0;
      tpl_count[s] = 0;
      res_count[s] = 0;
      cmd_base[s] = 0;
      ref_base[s] = 0;
      tpl_base[s] = 0;
      res_base[s] = 0;
    end
    set_full_rate();

    // Clear the vector memories
    for (int i = 0; i < CMD_DEPTH; i++) begin
      cmd_mem[i] = '0;
      cmd_role[i] = 2'(CONFIG_BEAT);
      cmd_cu[i] = 0;
    end
    for (int i = 0; i < REF_DEPTH; i++)
      ref_mem[i] = '0;
    for (int i = 0; i < TPL_DEPTH; i++) begin
      tpl_mem[i] = '0;
      tpl_cu[i] = 0;
      tpl_place[i] = 0;
    end
    for (int i = 0; i < RES_DEPTH; i++) begin
      res_mem[i] = '0;
      cu_log2w[i] = 0;
      cu_log2h[i] = 0;
      cu_blocks[i] = 0;
      result_cycle[i] = 0;
      cu_command[i] = 0;
      cu_window[i] = 0;
      cu_template[i] = 0;
      cu_settings[i] = RESET_SETTINGS;
      res_mask[i] = '1;
      res_partner[i] = -1;
      res_received[i] = '0;
    end

    // Read the options
    test_name = "";
    cases_dir = "tests/cases";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("atmr_tb: no +period_ns given, using %0.3f ns", period_ns);
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    if (random_state == 0)
      random_state = 32'd1;
    $display("atmr_tb: test %s, seed %0d, clock period %0.3f ns, cases in %s, %0d lanes", test_name, seed,
             period_ns, cases_dir, LANES);
    if (period_ns <= 0.0)
      fail("clock period must be positive");
    if (LANES != 16 && LANES != 32)
      fail($sformatf("%0d lanes, the design takes 16 or 32", LANES));

    // Start the clock
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    if (test_name == "sizes")
      run_sizes();
    else if (test_name == "random")
      run_random();
    else if (test_name == "edges")
      run_edges();
    else if (test_name == "config")
      run_config();
    else if (test_name == "order")
      run_order();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "reset")
      run_reset();
    else if (test_name == "schedule")
      run_schedule();
    else if (test_name == "workload")
      run_workload();
    else if (test_name == "moves")
      run_moves();
    else
      fail($sformatf("unknown test '%s'", test_name));
  end

endmodule
