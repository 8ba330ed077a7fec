// Affine warp
module atmr_warp #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_reg_n,
  input  logic                   scan_en,

  input  logic                   cu_start,
  input  logic                   cu_buf,
  input  logic [14:0]            cu_rel_x,
  input  logic [14:0]            cu_rel_y,
  input  logic [2:0]             cu_log2w,
  input  logic [2:0]             cu_log2h,
  input  logic [107:0]           cu_mv,

  input  logic                   round_start,
  input  logic [3:0]             round_count,
  input  logic [3:0]             round_phase_x,
  input  logic [3:0]             round_phase_y,
  input  logic [62:0]            round_offset_x,
  input  logic [62:0]            round_offset_y,
  input  logic [6:0]             round_min_x,
  input  logic [6:0]             round_min_y,
  input  logic [9:0]             round_low_x,
  input  logic [9:0]             round_high_x,
  input  logic [9:0]             round_low_y,
  input  logic [9:0]             round_high_y,

  input  logic [5:0]             above_base,
  input  logic [5:0]             left_base,
  output logic                   above_rd_en,
  output logic [5:0]             above_rd_index,
  output logic                   left_rd_en,
  output logic [5:0]             left_rd_index,

  output logic                   rd_buf,
  output logic [3:0]             rd_en,
  output logic [31:0]            rd_addr,
  input  logic [479:0]           rd_data,

  output logic                   pred_valid,
  output logic [LANES*10-1:0]    pred_data,
  output logic [LANES/16-1:0]    pred_group,
  output logic                   pred_first,
  output logic                   pred_last,
  output logic [1:0]             template_load,
  output logic                   clamp_hit
);

  localparam int Groups = LANES / 16;
  localparam int Entries = 3;
  localparam int Slots = 12;
  localparam int Rows = 9;

  // Clip a subblock vector
  function automatic logic signed [17:0] clip18(input logic signed [24:0] value);
    if (value > 25'sd131071)
      return 18'sd131071;
    if (value < -25'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  // Limit the integer part to -32..95, because farther out every read clamps alike.
  function automatic logic signed [11:0] block_position(input logic signed [31:0] accumulated,
                                                       input logic signed [20:0] origin);
    logic signed [24:0] rounded;
    logic signed [21:0] position;
    logic signed [17:0] whole;
    logic signed [7:0]  limited;
    rounded = 25'(accumulated >>> 7);
    position = 22'(origin) + 22'(clip18(rounded));
    whole = 18'(position >>> 4);
    if (whole > 18'sd95)
      limited = 8'sd95;
    else if (whole < -18'sd32)
      limited = -8'sd32;
    else
      limited = whole[7:0];
    return {limited, position[3:0]};
  endfunction

  function automatic logic [3:0] steps_per_side(input logic [2:0] log2_size);
    case (log2_size)
      3'd3:    return 4'd2;
      3'd4:    return 4'd4;
      default: return 4'd8;
    endcase
  endfunction

  // Place row p among the banks
  function automatic logic [3:0] spread_row(input logic [3:0] row, input logic [3:0] crossing);
    return row + {3'd0, row >= crossing};
  endfunction

  // Pick column i as sample clamp(offset + i, 0, 11) of the word
  function automatic logic [89:0] select_columns(input logic [119:0] word,
                                                 input logic signed [4:0] offset);
    logic [89:0]       columns;
    logic signed [5:0] first;
    first = 6'(offset);
    columns = '0;
    for (int column = 0; column < 9; column++) begin
      for (int sample = 0; sample < 12; sample++) begin
        logic pick;
        if (sample == 0)
          pick = first + 6'(column) <= 6'sd0;
        else if (sample == 11)
          pick = first + 6'(column) >= 6'sd11;
        else
          pick = first + 6'(column) == 6'(sample);
        columns[10*column +: 10] = columns[10*column +: 10] | ({10{pick}} & word[10*sample +: 10]);
      end
    end
    return columns;
  endfunction

  logic signed [17:0] mv0_x;
  logic signed [17:0] mv0_y;
  logic signed [17:0] mv1_x;
  logic signed [17:0] mv1_y;
  logic signed [17:0] mv2_x;
  logic signed [17:0] mv2_y;
  logic signed [14:0] rel_x;
  logic signed [14:0] rel_y;

  assign mv0_x = cu_mv[17:0];
  assign mv0_y = cu_mv[35:18];
  assign mv1_x = cu_mv[53:36];
  assign mv1_y = cu_mv[71:54];
  assign mv2_x = cu_mv[89:72];
  assign mv2_y = cu_mv[107:90];
  assign rel_x = cu_rel_x;
  assign rel_y = cu_rel_y;
  assign rd_buf = cu_buf;

  logic [3:0] above_steps;
  logic [3:0] left_steps;
  logic [4:0] step_total;

  assign above_steps = steps_per_side(cu_log2w);
  assign left_steps = steps_per_side(cu_log2h);

  generate
    if (LANES == 32) begin : g_steps_paired
      assign step_total = {1'b0, (above_steps > left_steps) ? above_steps : left_steps};
    end else begin : g_steps_serial
      assign step_total = {1'b0, above_steps} + {1'b0, left_steps};
    end
  endgenerate

  // Derive subblock vectors

  logic signed [22:0] d_hor_x;
  logic signed [22:0] d_ver_x;
  logic signed [22:0] d_hor_y;
  logic signed [22:0] d_ver_y;
  logic               delta_clk;

  atmr_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (cu_start),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  // Scale the CPMV differences by the CU size
  always_ff @(posedge delta_clk) begin
    d_hor_x <= (23'(mv1_x) - 23'(mv0_x)) <<< (3'd7 - cu_log2w);
    d_ver_x <= (23'(mv1_y) - 23'(mv0_y)) <<< (3'd7 - cu_log2w);
    d_hor_y <= (23'(mv2_x) - 23'(mv0_x)) <<< (3'd7 - cu_log2h);
    d_ver_y <= (23'(mv2_y) - 23'(mv0_y)) <<< (3'd7 - cu_log2h);
  end

  logic       setup_init;
  logic       setup_fill;
  logic [2:0] fill_step;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      setup_init <= 1'b0;
      setup_fill <= 1'b0;
      fill_step <= 3'd0;
    end else begin
      setup_init <= cu_start;
      if (setup_init) begin
        setup_fill <= 1'b1;
        fill_step <= 3'd0;
      end else if (setup_fill) begin
        setup_fill <= fill_step != 3'd7;
        fill_step <= fill_step + 3'd1;
      end
    end
  end

  // Walk the above row (0) and the left column (1)
  logic signed [31:0] walk_u_x [2];
  logic signed [31:0] walk_u_y [2];
  logic signed [20:0] walk_q_x [2];
  logic signed [20:0] walk_q_y [2];
  logic signed [31:0] start_u_x;
  logic signed [31:0] start_u_y;
  logic signed [20:0] origin_x;
  logic signed [20:0] origin_y;
  logic               walk_clk;

  assign start_u_x = (32'(mv0_x) <<< 7) + (32'(d_hor_x) <<< 1) + (32'(d_hor_y) <<< 1) + 32'sd64;
  assign start_u_y = (32'(mv0_y) <<< 7) + (32'(d_ver_x) <<< 1) + (32'(d_ver_y) <<< 1) + 32'sd64;
  assign origin_x = 21'(rel_x) <<< 4;
  assign origin_y = 21'(rel_y) <<< 4;

  atmr_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (setup_init || setup_fill),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (setup_init) begin
      walk_u_x[0] <= start_u_x;
      walk_u_y[0] <= start_u_y;
      walk_u_x[1] <= start_u_x;
      walk_u_y[1] <= start_u_y;
      walk_q_x[0] <= origin_x;
      walk_q_y[0] <= origin_y - 21'sd64;
      walk_q_x[1] <= origin_x - 21'sd64;
      walk_q_y[1] <= origin_y;
    end else begin
      walk_u_x[0] <= walk_u_x[0] + (32'(d_hor_x) <<< 2);
      walk_u_y[0] <= walk_u_y[0] + (32'(d_ver_x) <<< 2);
      walk_u_x[1] <= walk_u_x[1] + (32'(d_hor_y) <<< 2);
      walk_u_y[1] <= walk_u_y[1] + (32'(d_ver_y) <<< 2);
      walk_q_x[0] <= walk_q_x[0] + 21'sd64;
      walk_q_y[1] <= walk_q_y[1] + 21'sd64;
    end
  end

  // Store block positions per side and step
  logic signed [11:0] place_x [2][8];
  logic signed [11:0] place_y [2][8];

  for (genvar step = 0; step < 8; step++) begin : g_place
    logic place_clk;

    atmr_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (setup_fill && fill_step == 3'(step)),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    logic signed [11:0] stored_x [2];
    logic signed [11:0] stored_y [2];

    always_ff @(posedge place_clk) begin
      for (int side = 0; side < 2; side++) begin
        stored_x[side] <= block_position(walk_u_x[side], walk_q_x[side]);
        stored_y[side] <= block_position(walk_u_y[side], walk_q_y[side]);
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign place_x[side][step] = stored_x[side];
      assign place_y[side][step] = stored_y[side];
    end
  end

  // Create load jobs

  logic                create_busy;
  logic [3:0]          create_step;
  logic [1:0]          create_entry;
  logic                create_fire;
  logic [3:0]          create_step_now;
  logic [1:0]          create_entry_now;

  logic [Entries-1:0]  job_valid;
  logic [Entries-1:0]  job_ready;
  logic [Entries-1:0]  map_pending;
  logic [3:0]          job_step [Entries];

  logic                job_has [Entries][Groups];
  logic [3:0]          job_word [Entries][Groups];
  logic signed [4:0]   job_offset [Entries][Groups];
  logic [5:0]          job_row_low [Entries][Groups];
  logic [3:0]          job_crossing [Entries][Groups];
  logic [1:0]          job_bank_base [Entries][Groups];
  logic [4:0]          job_frac_x [Entries][Groups];
  logic [4:0]          job_frac_y [Entries][Groups];
  logic signed [3:0]   job_base_x [Entries][Groups];
  logic signed [3:0]   job_base_y [Entries][Groups];
  logic [Rows-1:0]     job_pending [Entries][Groups];
  logic [Rows-1:0]     job_present [Entries][Groups];
  logic [3:0]          map_slot [Entries][Groups][Rows];
  logic [3:0]          map_row [Entries][Groups][Rows];

  assign create_step_now = round_start ? 4'd0 : create_step;
  assign create_entry_now = round_start ? 2'd0 : create_entry;
  assign create_fire = round_start || (create_busy && !job_valid[create_entry]);

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      create_busy <= 1'b0;
      create_step <= 4'd0;
      create_entry <= 2'd0;
    end else if (create_fire) begin
      create_busy <= 5'(create_step_now) + 5'd1 < step_total;
      create_step <= create_step_now + 4'd1;
      create_entry <= (create_entry_now == 2'd2) ? 2'd0 : create_entry_now + 2'd1;
    end
  end

  // Pick each group's block
  logic                new_has [Groups];
  logic signed [11:0]  new_place_x [Groups];
  logic signed [11:0]  new_place_y [Groups];
  logic [3:0]          new_word [Groups];
  logic signed [4:0]   new_offset [Groups];
  logic [5:0]          new_row_low [Groups];
  logic [3:0]          new_row_count [Groups];
  logic signed [4:0]   new_shift [Groups];
  logic [3:0]          new_cross [Groups];
  logic [1:0]          new_bank_base [Groups];
  logic [4:0]          new_frac_x [Groups];
  logic [4:0]          new_frac_y [Groups];
  logic signed [3:0]   new_base_x [Groups];
  logic signed [3:0]   new_base_y [Groups];
  logic [Groups-1:0]   new_clamp;

  generate
    if (LANES == 32) begin : g_pick_paired
      always_comb begin
        new_has[0] = create_step_now < above_steps;
        new_has[1] = create_step_now < left_steps;
        new_place_x[0] = place_x[0][create_step_now[2:0]];
        new_place_y[0] = place_y[0][create_step_now[2:0]];
        new_place_x[1] = place_x[1][create_step_now[2:0]];
        new_place_y[1] = place_y[1][create_step_now[2:0]];
      end
    end else begin : g_pick_serial
      logic       from_left;
      logic [2:0] left_step;

      assign from_left = create_step_now >= above_steps;
      assign left_step = 3'(create_step_now - above_steps);

      always_comb begin
        new_has[0] = 1'b1;
        new_place_x[0] = from_left ? place_x[1][left_step] : place_x[0][create_step_now[2:0]];
        new_place_y[0] = from_left ? place_y[1][left_step] : place_y[0][create_step_now[2:0]];
      end
    end
  endgenerate

  for (genvar group = 0; group < Groups; group++) begin : g_new_job
    logic signed [12:0] low_x;
    logic signed [12:0] high_x;
    logic signed [12:0] low_y;
    logic signed [12:0] high_y;
    logic signed [8:0]  x_min;
    logic signed [8:0]  x_max;
    logic signed [8:0]  y_min;
    logic signed [8:0]  y_max;
    logic signed [8:0]  y_end;
    logic [5:0]         row_high;
    logic signed [7:0]  frac_low_x;
    logic signed [7:0]  frac_low_y;

    assign low_x = 13'(new_place_x[group]) + 13'(signed'(round_low_x));
    assign high_x = 13'(new_place_x[group]) + 13'(signed'(round_high_x));
    assign low_y = 13'(new_place_y[group]) + 13'(signed'(round_low_y));
    assign high_y = 13'(new_place_y[group]) + 13'(signed'(round_high_y));
    assign x_min = 9'(low_x >>> 4);
    assign x_max = 9'(high_x >>> 4);
    assign y_min = 9'(low_y >>> 4);
    assign y_max = 9'(high_y >>> 4);
    assign y_end = y_max + 9'sd4;

    // Pick the word and first column
    always_comb begin
      if (x_min < 0) begin
        new_word[group] = 4'd0;
        new_offset[group] = (x_min < -9'sd9) ? -5'sd9 : 5'(x_min);
      end else if (x_min >= 9'sd56) begin
        new_word[group] = 4'd13;
        new_offset[group] = (x_min > 9'sd64) ? 5'sd12 : 5'(x_min - 9'sd52);
      end else begin
        new_word[group] = 4'(x_min >>> 2);
        new_offset[group] = {3'd0, x_min[1:0]};
      end
    end

    // Bound the distinct rows
    always_comb begin
      if (y_min < 0) begin
        new_row_low[group] = 6'd0;
        new_shift[group] = (y_min < -9'sd9) ? -5'sd9 : 5'(y_min);
      end else if (y_min > 9'sd63) begin
        new_row_low[group] = 6'd63;
        new_shift[group] = 5'sd9;
      end else begin
        new_row_low[group] = 6'(y_min);
        new_shift[group] = 5'sd0;
      end
      if (y_end < 0)
        row_high = 6'd0;
      else if (y_end > 9'sd63)
        row_high = 6'd63;
      else
        row_high = 6'(y_end);
    end

    assign new_row_count[group] = 4'(row_high - new_row_low[group]) + 4'd1;
    assign new_cross[group] = 4'd8 - {1'b0, new_row_low[group][2:0]};
    assign new_bank_base[group] = new_row_low[group][1:0] + new_row_low[group][4:3] + new_word[group][1:0];
    assign new_frac_x[group] = {1'b0, new_place_x[group][3:0]} + {1'b0, round_phase_x};
    assign new_frac_y[group] = {1'b0, new_place_y[group][3:0]} + {1'b0, round_phase_y};
    assign frac_low_x = 8'(new_frac_x[group]) + 8'(signed'(round_min_x));
    assign frac_low_y = 8'(new_frac_y[group]) + 8'(signed'(round_min_y));
    assign new_base_x[group] = 4'(frac_low_x >>> 4);
    assign new_base_y[group] = 4'(frac_low_y >>> 4);
    assign new_clamp[group] = new_has[group] && (x_min < 0 || x_max > 9'sd59 || y_min < 0 || y_max > 9'sd59);
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      clamp_hit <= 1'b0;
    else
      clamp_hit <= create_fire && |new_clamp;
  end

  for (genvar entry = 0; entry < Entries; entry++) begin : g_job
    logic job_clk;
    logic map_clk;

    atmr_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (create_fire && create_entry_now == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    logic              stored_has [Groups];
    logic [3:0]        stored_word [Groups];
    logic signed [4:0] stored_offset [Groups];
    logic [5:0]        stored_row_low [Groups];
    logic [3:0]        stored_row_count [Groups];
    logic signed [4:0] stored_shift [Groups];
    logic [3:0]        stored_crossing [Groups];
    logic [1:0]        stored_bank_base [Groups];
    logic [4:0]        stored_frac_x [Groups];
    logic [4:0]        stored_frac_y [Groups];
    logic signed [3:0] stored_base_x [Groups];
    logic signed [3:0] stored_base_y [Groups];

    logic [3:0] stored_step;

    always_ff @(posedge job_clk) begin
      stored_step <= create_step_now;
      for (int group = 0; group < Groups; group++) begin
        stored_has[group] <= new_has[group];
        stored_word[group] <= new_word[group];
        stored_offset[group] <= new_offset[group];
        stored_row_low[group] <= new_row_low[group];
        stored_row_count[group] <= new_row_count[group];
        stored_shift[group] <= new_shift[group];
        stored_crossing[group] <= new_cross[group];
        stored_bank_base[group] <= new_bank_base[group];
        stored_frac_x[group] <= new_frac_x[group];
        stored_frac_y[group] <= new_frac_y[group];
        stored_base_x[group] <= new_base_x[group];
        stored_base_y[group] <= new_base_y[group];
      end
    end

    atmr_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_pending[entry]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    logic [3:0] stored_slot [Groups][Rows];
    logic [3:0] stored_row [Groups][Rows];

    // Map footprint rows to cache slots
    always_ff @(posedge map_clk) begin
      for (int group = 0; group < Groups; group++) begin
        for (int row = 0; row < Rows; row++) begin
          logic signed [5:0] shifted;
          logic [3:0]        distinct;
          logic [3:0]        spread;
          shifted = 6'(row) + 6'(stored_shift[group]);
          if (shifted < 0)
            distinct = 4'd0;
          else if (shifted >= 6'(stored_row_count[group]))
            distinct = stored_row_count[group] - 4'd1;
          else
            distinct = shifted[3:0];
          spread = spread_row(distinct, stored_crossing[group]);
          stored_row[group][row] <= distinct;
          stored_slot[group][row] <= {spread[3:2], spread[1:0] + stored_bank_base[group]};
        end
      end
    end

    assign job_step[entry] = stored_step;

    for (genvar group = 0; group < Groups; group++) begin : g_out
      assign job_has[entry][group] = stored_has[group];
      assign job_word[entry][group] = stored_word[group];
      assign job_offset[entry][group] = stored_offset[group];
      assign job_row_low[entry][group] = stored_row_low[group];
      assign job_crossing[entry][group] = stored_crossing[group];
      assign job_bank_base[entry][group] = stored_bank_base[group];
      assign job_frac_x[entry][group] = stored_frac_x[group];
      assign job_frac_y[entry][group] = stored_frac_y[group];
      assign job_base_x[entry][group] = stored_base_x[group];
      assign job_base_y[entry][group] = stored_base_y[group];
      for (genvar row = 0; row < Rows; row++) begin : g_row
        assign map_slot[entry][group][row] = stored_slot[group][row];
        assign map_row[entry][group][row] = stored_row[group][row];
      end
    end
  end

  // Pick one request per bank

  logic [Entries-1:0] oldest_entry;
  logic [3:0]         pick_valid;
  logic [1:0]         pick_entry [4];
  logic               pick_group [4];
  logic [3:0]         pick_row [4];
  logic [1:0]         pick_slot [4];
  logic [7:0]         pick_address [4];
  logic signed [4:0]  pick_offset [4];
  logic [Rows-1:0]    pick_served [Entries][Groups];

  // Find each entry's first request per bank, ordered by row, then group.
  // The entries are ranked only after this, so that the age register drives
  // a three-way choice per bank and not every request.
  localparam int Requests = Rows * Groups;

  logic [1:0]         row_bank [Entries][Groups][Rows];
  logic [1:0]         row_slot [Entries][Groups][Rows];
  logic [7:0]         row_address [Entries][Groups][Rows];
  logic               entry_hit [Entries][4];
  logic [Requests-1:0] entry_first [Entries][4];
  logic               entry_group [Entries][4];
  logic [3:0]         entry_row [Entries][4];
  logic [1:0]         entry_slot [Entries][4];
  logic [7:0]         entry_address [Entries][4];
  logic signed [4:0]  entry_offset [Entries][4];

  always_comb begin
    for (int entry = 0; entry < Entries; entry++) begin
      for (int group = 0; group < Groups; group++) begin
        for (int row = 0; row < Rows; row++) begin
          logic [3:0] spread;
          spread = spread_row(4'(row), job_crossing[entry][group]);
          row_bank[entry][group][row] = spread[1:0] + job_bank_base[entry][group];
          row_slot[entry][group][row] = spread[3:2];
          row_address[entry][group][row] = {job_row_low[entry][group] + 6'(row), job_word[entry][group][3:2]};
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < Entries; entry++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [Requests-1:0] wanted;
        logic [Requests-1:0] earlier;
        logic [Requests-1:0] first;

        // Mark the pending rows on this bank
        for (int row = 0; row < Rows; row++) begin
          for (int group = 0; group < Groups; group++)
            wanted[row*Groups + group] = job_valid[entry] && job_has[entry][group] && job_pending[entry][group][row]
                                         && row_bank[entry][group][row] == 2'(bank);
        end

        // Keep the lowest one with a prefix OR
        earlier = wanted << 1;
        for (int level = 0; level < 5; level++)
          earlier = earlier | (earlier << (1 << level));
        first = wanted & ~earlier;

        // Gather its tag, address and column offset
        entry_hit[entry][bank] = |wanted;
        entry_first[entry][bank] = first;
        entry_group[entry][bank] = 1'b0;
        entry_row[entry][bank] = 4'd0;
        entry_slot[entry][bank] = 2'd0;
        entry_address[entry][bank] = 8'd0;
        entry_offset[entry][bank] = 5'sd0;
        for (int row = 0; row < Rows; row++) begin
          for (int group = 0; group < Groups; group++) begin
            if (first[row*Groups + group]) begin
              entry_group[entry][bank] = entry_group[entry][bank] | 1'(group);
              entry_row[entry][bank] = entry_row[entry][bank] | 4'(row);
              entry_slot[entry][bank] = entry_slot[entry][bank] | row_slot[entry][group][row];
              entry_address[entry][bank] = entry_address[entry][bank] | row_address[entry][group][row];
              entry_offset[entry][bank] = entry_offset[entry][bank] | job_offset[entry][group];
            end
          end
        end
      end
    end
  end

  // Rank the entries by the age of their step
  always_comb begin
    for (int entry = 0; entry < Entries; entry++) begin
      for (int group = 0; group < Groups; group++)
        pick_served[entry][group] = '0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      pick_valid[bank] = 1'b0;
      pick_entry[bank] = 2'd0;
      pick_group[bank] = 1'b0;
      pick_row[bank] = 4'd0;
      pick_slot[bank] = 2'd0;
      pick_address[bank] = 8'd0;
      pick_offset[bank] = 5'sd0;
      for (int entry = 0; entry < Entries; entry++) begin
        logic [1:0] next;
        logic [1:0] after;
        logic       chosen;
        next = 2'((entry + 1) % Entries);
        after = 2'((entry + 2) % Entries);
        chosen = entry_hit[entry][bank]
                 && !(entry_hit[next][bank] && oldest_entry[next])
                 && !(entry_hit[after][bank] && !oldest_entry[entry]);
        if (chosen) begin
          pick_valid[bank] = 1'b1;
          pick_entry[bank] = pick_entry[bank] | 2'(entry);
          pick_group[bank] = pick_group[bank] | entry_group[entry][bank];
          pick_row[bank] = pick_row[bank] | entry_row[entry][bank];
          pick_slot[bank] = pick_slot[bank] | entry_slot[entry][bank];
          pick_address[bank] = pick_address[bank] | entry_address[entry][bank];
          pick_offset[bank] = pick_offset[bank] | entry_offset[entry][bank];
          for (int row = 0; row < Rows; row++) begin
            for (int group = 0; group < Groups; group++)
              pick_served[entry][group][row] = pick_served[entry][group][row] | entry_first[entry][bank][row*Groups + group];
          end
        end
      end
    end
  end

  // Register requests and their tags
  logic [3:0]         tag_valid [3];
  logic [1:0]         tag_entry [3][4];
  logic               tag_group [3][4];
  logic [3:0]         tag_row [3][4];
  logic [1:0]         tag_slot [3][4];
  logic signed [4:0]  tag_offset [3][4];

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      for (int stage = 0; stage < 3; stage++)
        tag_valid[stage] <= 4'd0;
    end else begin
      tag_valid[0] <= pick_valid;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  assign rd_en = tag_valid[0];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      rd_addr[8*bank +: 8] <= pick_address[bank];
      tag_entry[0][bank] <= pick_entry[bank];
      tag_group[0][bank] <= pick_group[bank];
      tag_row[0][bank] <= pick_row[bank];
      tag_slot[0][bank] <= pick_slot[bank];
      tag_offset[0][bank] <= pick_offset[bank];
      for (int stage = 1; stage < 3; stage++) begin
        tag_entry[stage][bank] <= tag_entry[stage-1][bank];
        tag_group[stage][bank] <= tag_group[stage-1][bank];
        tag_row[stage][bank] <= tag_row[stage-1][bank];
        tag_slot[stage][bank] <= tag_slot[stage-1][bank];
        tag_offset[stage][bank] <= tag_offset[stage-1][bank];
      end
    end
  end

  // Write the block caches. Slot 4n + b holds the n-th distinct row from
  // bank b, so each bank writes only its own slots and no input mux is needed.

  logic [89:0] arriving [4];
  logic [89:0] cache [Entries][Groups][Slots];

  for (genvar bank = 0; bank < 4; bank++) begin : g_columns
    assign arriving[bank] = select_columns(rd_data[120*bank +: 120], tag_offset[2][bank]);
  end

  for (genvar entry = 0; entry < Entries; entry++) begin : g_cache_entry
    for (genvar group = 0; group < Groups; group++) begin : g_cache_group
      for (genvar slot = 0; slot < Slots; slot++) begin : g_cache_slot
        logic slot_clk;

        atmr_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (tag_valid[2][slot % 4] && tag_entry[2][slot % 4] == 2'(entry)
                        && tag_group[2][slot % 4] == 1'(group) && tag_slot[2][slot % 4] == 2'(slot / 4)),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        logic [89:0] stored;

        always_ff @(posedge slot_clk)
          stored <= arriving[slot % 4];

        assign cache[entry][group][slot] = stored;
      end
    end
  end

  // Compute candidate controls ahead of issue, in two stages

  typedef struct packed {
    logic [1:0]  entry;
    logic [3:0]  step;
    logic        first_step;
    logic        last_step;
    logic        first_candidate;
    logic        last_candidate;
  } control_t;

  logic                ctrl_busy;
  logic [3:0]          ctrl_step;
  logic [3:0]          ctrl_candidate;
  logic [1:0]          ctrl_entry;
  logic                ctrl_ok;
  logic                ctrl_load;
  control_t            ctrl_new;
  logic                issue_fire;
  logic [1:0]          queue_count;

  // Place the candidate: column, row and phases
  logic                place_valid;
  logic                place_advance;
  control_t            place_control;
  logic                place_has [Groups];
  logic [2:0]          place_column [Groups];
  logic [3:0]          place_row [Groups];
  logic [3:0]          place_frac_x [Groups];
  logic [3:0]          place_frac_y [Groups];
  logic                ctrl_push;
  logic                place_clk;

  assign ctrl_ok = ctrl_busy && job_ready[ctrl_entry] && job_step[ctrl_entry] == ctrl_step;
  assign ctrl_push = place_valid && (queue_count != 2'd2 || issue_fire);
  assign place_advance = !place_valid || ctrl_push;
  assign ctrl_load = ctrl_ok && place_advance;

  assign ctrl_new.entry = ctrl_entry;
  assign ctrl_new.step = ctrl_step;
  assign ctrl_new.first_step = ctrl_step == 4'd0;
  assign ctrl_new.last_step = 5'(ctrl_step) + 5'd1 == step_total;
  assign ctrl_new.first_candidate = ctrl_candidate == 4'd0;
  assign ctrl_new.last_candidate = ctrl_candidate + 4'd1 == round_count;

  atmr_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (ctrl_load),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_control <= ctrl_new;
    for (int group = 0; group < Groups; group++) begin
      logic signed [7:0] place_x_low;
      logic signed [7:0] place_y_low;
      place_x_low = 8'(job_frac_x[ctrl_entry][group]) + 8'(signed'(round_offset_x[7*ctrl_candidate +: 7]));
      place_y_low = 8'(job_frac_y[ctrl_entry][group]) + 8'(signed'(round_offset_y[7*ctrl_candidate +: 7]));
      place_has[group] <= job_has[ctrl_entry][group];
      place_column[group] <= 3'(4'(place_x_low >>> 4) - job_base_x[ctrl_entry][group]);
      place_row[group] <= 4'(place_y_low >>> 4) - job_base_y[ctrl_entry][group];
      place_frac_x[group] <= place_x_low[3:0];
      place_frac_y[group] <= place_y_low[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n || round_start)
      place_valid <= 1'b0;
    else if (place_advance)
      place_valid <= ctrl_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      ctrl_busy <= 1'b0;
      ctrl_step <= 4'd0;
      ctrl_candidate <= 4'd0;
      ctrl_entry <= 2'd0;
    end else if (round_start) begin
      ctrl_busy <= 1'b1;
      ctrl_step <= 4'd0;
      ctrl_candidate <= 4'd0;
      ctrl_entry <= 2'd0;
    end else if (ctrl_load) begin
      if (ctrl_new.last_candidate) begin
        ctrl_busy <= !ctrl_new.last_step;
        ctrl_step <= ctrl_step + 4'd1;
        ctrl_candidate <= 4'd0;
        ctrl_entry <= (ctrl_entry == 2'd2) ? 2'd0 : ctrl_entry + 2'd1;
      end else begin
        ctrl_candidate <= ctrl_candidate + 4'd1;
      end
    end
  end

  // Look up its cache slots and presence mask in the job's row map
  logic                new_lane_has [Groups];
  logic [19:0]         new_lane_slots [Groups];
  logic [2:0]          new_lane_column [Groups];
  logic [3:0]          new_lane_frac_x [Groups];
  logic [3:0]          new_lane_frac_y [Groups];
  logic [8:0]          new_lane_mask [Groups];

  logic                head_lane_has [Groups];
  logic [Entries*Slots-1:0] head_lane_pick [Groups][5];
  logic [4:0]          head_lane_start [Groups];
  logic [3:0]          head_lane_frac_x [Groups];
  logic [3:0]          head_lane_frac_y [Groups];
  logic [8:0]          head_lane_mask [Groups];
  logic                tail_lane_has [Groups];
  logic [19:0]         tail_lane_slots [Groups];
  logic [2:0]          tail_lane_column [Groups];
  logic [3:0]          tail_lane_frac_x [Groups];
  logic [3:0]          tail_lane_frac_y [Groups];
  logic [8:0]          tail_lane_mask [Groups];
  control_t            queue_head;
  control_t            queue_tail;

  for (genvar group = 0; group < Groups; group++) begin : g_control
    logic [3:0] row_first;
    logic [3:0] row_last;

    assign row_first = map_row[place_control.entry][group][place_row[group]];
    assign row_last = map_row[place_control.entry][group][place_row[group] + 4'd4];

    always_comb begin
      new_lane_has[group] = place_has[group];
      new_lane_column[group] = place_column[group];
      new_lane_frac_x[group] = place_frac_x[group];
      new_lane_frac_y[group] = place_frac_y[group];
      for (int line = 0; line < 5; line++)
        new_lane_slots[group][4*line +: 4] = map_slot[place_control.entry][group][place_row[group] + 4'(line)];
      for (int bit_index = 0; bit_index < Rows; bit_index++)
        new_lane_mask[group][bit_index] = 4'(bit_index) >= row_first && 4'(bit_index) <= row_last;
    end
  end

  // Queue two candidates
  logic head_load;
  logic tail_load;
  logic head_from_tail;
  logic queue_clk_head;
  logic queue_clk_tail;

  assign head_from_tail = issue_fire && queue_count == 2'd2;
  assign head_load = head_from_tail || (ctrl_push && (queue_count == 2'd0 || (queue_count == 2'd1 && issue_fire)));
  assign tail_load = ctrl_push && ((queue_count == 2'd1 && !issue_fire) || queue_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + {1'b0, ctrl_push} - {1'b0, issue_fire};
  end

  atmr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk_head)
  );

  atmr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk_tail)
  );

  // Decode the head's entry, slots and column to one-hot selects, so that
  // the gather behind it has no comparators and no high-fanout entry bits.
  always_ff @(posedge queue_clk_head) begin
    queue_head <= head_from_tail ? queue_tail : place_control;
    for (int group = 0; group < Groups; group++) begin
      logic [1:0]  entry;
      logic [19:0] slots;
      logic [2:0]  column;
      entry = head_from_tail ? queue_tail.entry : place_control.entry;
      slots = head_from_tail ? tail_lane_slots[group] : new_lane_slots[group];
      column = head_from_tail ? tail_lane_column[group] : new_lane_column[group];
      for (int row = 0; row < 5; row++)
        head_lane_pick[group][row] <= (Entries*Slots)'(1) << (6'(Slots) * 6'(entry) + 6'(slots[4*row +: 4]));
      head_lane_start[group] <= 5'd1 << column;
      head_lane_has[group] <= head_from_tail ? tail_lane_has[group] : new_lane_has[group];
      head_lane_frac_x[group] <= head_from_tail ? tail_lane_frac_x[group] : new_lane_frac_x[group];
      head_lane_frac_y[group] <= head_from_tail ? tail_lane_frac_y[group] : new_lane_frac_y[group];
      head_lane_mask[group] <= head_from_tail ? tail_lane_mask[group] : new_lane_mask[group];
    end
  end

  always_ff @(posedge queue_clk_tail) begin
    queue_tail <= place_control;
    for (int group = 0; group < Groups; group++) begin
      tail_lane_has[group] <= new_lane_has[group];
      tail_lane_slots[group] <= new_lane_slots[group];
      tail_lane_column[group] <= new_lane_column[group];
      tail_lane_frac_x[group] <= new_lane_frac_x[group];
      tail_lane_frac_y[group] <= new_lane_frac_y[group];
      tail_lane_mask[group] <= new_lane_mask[group];
    end
  end

  // Issue once the rows are present

  logic [Groups-1:0] rows_present;

  for (genvar group = 0; group < Groups; group++) begin : g_present
    assign rows_present[group] = !head_lane_has[group]
                                 || (job_present[queue_head.entry][group] & head_lane_mask[group])
                                    == head_lane_mask[group];
  end

  assign issue_fire = queue_count != 2'd0 && &rows_present;

  // Track jobs
  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      job_valid <= '0;
      job_ready <= '0;
      map_pending <= '0;
      oldest_entry <= 3'b001;
      for (int entry = 0; entry < Entries; entry++) begin
        for (int group = 0; group < Groups; group++) begin
          job_pending[entry][group] <= '0;
          job_present[entry][group] <= '0;
        end
      end
    end else begin
      map_pending <= '0;
      if (round_start)
        oldest_entry <= 3'b001;
      else if (issue_fire && queue_head.last_candidate)
        oldest_entry <= {queue_head.entry == 2'd1, queue_head.entry == 2'd0, queue_head.entry == 2'd2};

      // Free the entry after the last candidate of its step
      if (issue_fire && queue_head.last_candidate) begin
        job_valid[queue_head.entry] <= 1'b0;
        job_ready[queue_head.entry] <= 1'b0;
      end

      for (int entry = 0; entry < Entries; entry++) begin
        if (map_pending[entry])
          job_ready[entry] <= 1'b1;
      end

      // Clear served requests and mark arriving rows
      for (int entry = 0; entry < Entries; entry++) begin
        for (int group = 0; group < Groups; group++)
          job_pending[entry][group] <= job_pending[entry][group] & ~pick_served[entry][group];
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (tag_valid[2][bank])
          job_present[tag_entry[2][bank]][tag_group[2][bank]][tag_row[2][bank]] <= 1'b1;
      end

      if (create_fire) begin
        job_valid[create_entry_now] <= 1'b1;
        map_pending[create_entry_now] <= 1'b1;
        for (int group = 0; group < Groups; group++) begin
          job_pending[create_entry_now][group] <= 9'((10'd1 << new_row_count[group]) - 10'd1);
          job_present[create_entry_now][group] <= '0;
        end
      end
    end
  end

  // Read the template rings once per step

  logic       ring_fire;
  logic [3:0] ring_step;
  logic [3:0] ring_left_step;

  assign ring_fire = round_start || (issue_fire && queue_head.first_candidate && !queue_head.last_step);
  assign ring_step = round_start ? 4'd0 : queue_head.step + 4'd1;
  assign ring_left_step = ring_step - above_steps;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      above_rd_en <= 1'b0;
      left_rd_en <= 1'b0;
    end else if (LANES == 32) begin
      above_rd_en <= ring_fire && ring_step < above_steps;
      left_rd_en <= ring_fire && ring_step < left_steps;
    end else begin
      above_rd_en <= ring_fire && ring_step < above_steps;
      left_rd_en <= ring_fire && ring_step >= above_steps;
    end
  end

  always_ff @(posedge clk) begin
    above_rd_index <= above_base + {2'd0, ring_step};
    if (LANES == 32)
      left_rd_index <= left_base + {2'd0, ring_step};
    else
      left_rd_index <= left_base + {2'd0, ring_left_step};
  end

  // Load the template registers two cycles after candidate 0 issues
  logic [1:0] ring_load;
  logic [1:0] load_delay;

  generate
    if (LANES == 32) begin : g_load_paired
      assign ring_load[0] = head_lane_has[0];
      assign ring_load[1] = head_lane_has[1];
    end else begin : g_load_serial
      assign ring_load[0] = queue_head.step < above_steps;
      assign ring_load[1] = queue_head.step >= above_steps;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      load_delay <= 2'd0;
      template_load <= 2'd0;
    end else begin
      load_delay <= (issue_fire && queue_head.first_candidate) ? ring_load : 2'd0;
      template_load <= load_delay;
    end
  end

  // Gather the 5x5 window

  logic               sel_valid;
  logic               sel_first;
  logic               sel_last;
  logic [Groups-1:0]  sel_group;
  logic [3:0]         sel_frac_x [Groups];
  logic [4:0]         sel_weight_x [Groups];
  logic [3:0]         sel_frac_y [Groups];
  logic [9:0]         sel_sample [Groups][5][5];
  logic               sel_clk;

  atmr_clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (issue_fire),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  // Select with one-hot AND-OR terms: entry and slot per row, then column
  logic [89:0] window_line [Groups][5];
  logic [9:0]  window_sample [Groups][5][5];

  always_comb begin
    for (int group = 0; group < Groups; group++) begin
      for (int row = 0; row < 5; row++) begin
        window_line[group][row] = '0;
        for (int entry = 0; entry < Entries; entry++) begin
          for (int slot = 0; slot < Slots; slot++)
            window_line[group][row] = window_line[group][row]
                                      | ({90{head_lane_pick[group][row][Slots*entry + slot]}} & cache[entry][group][slot]);
        end
        for (int column = 0; column < 5; column++) begin
          window_sample[group][row][column] = '0;
          for (int start = 0; start < 5; start++)
            window_sample[group][row][column] = window_sample[group][row][column]
                                                | ({10{head_lane_start[group][start]}}
                                                   & window_line[group][row][10*(start + column) +: 10]);
        end
      end
    end
  end

  always_ff @(posedge sel_clk) begin
    sel_first <= queue_head.first_step;
    sel_last <= queue_head.last_step;
    for (int group = 0; group < Groups; group++) begin
      sel_group[group] <= head_lane_has[group];
      sel_frac_x[group] <= head_lane_frac_x[group];
      sel_weight_x[group] <= 5'd16 - {1'b0, head_lane_frac_x[group]};
      sel_frac_y[group] <= head_lane_frac_y[group];
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 5; column++)
          sel_sample[group][row][column] <= window_sample[group][row][column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      sel_valid <= 1'b0;
    else
      sel_valid <= issue_fire;
  end

  // Filter horizontally

  logic               mid_valid;
  logic               mid_first;
  logic               mid_last;
  logic [Groups-1:0]  mid_group;
  logic [3:0]         mid_frac_y [Groups];
  logic [4:0]         mid_weight_y [Groups];
  logic [13:0]        mid_sample [Groups][5][4];
  logic               mid_clk;

  atmr_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (sel_valid),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  // Compute h = A (16 - fx) + B fx, which equals 16 A + (B - A) fx. The
  // sum of two products needs no subtraction ahead of the adder tree.
  always_ff @(posedge mid_clk) begin
    mid_first <= sel_first;
    mid_last <= sel_last;
    mid_group <= sel_group;
    for (int group = 0; group < Groups; group++) begin
      mid_frac_y[group] <= sel_frac_y[group];
      mid_weight_y[group] <= 5'd16 - {1'b0, sel_frac_y[group]};
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 4; column++)
          mid_sample[group][row][column] <= 14'(sel_sample[group][row][column]) * 14'(sel_weight_x[group])
                                            + 14'(sel_sample[group][row][column + 1]) * 14'(sel_frac_x[group]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      mid_valid <= 1'b0;
    else
      mid_valid <= sel_valid;
  end

  logic out_clk;

  atmr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (mid_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Filter vertically to P = (h0 (16 - fy) + h1 fy + 128) >> 8
  always_ff @(posedge out_clk) begin
    pred_first <= mid_first;
    pred_last <= mid_last;
    pred_group <= mid_group;
    for (int group = 0; group < Groups; group++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          logic [17:0] weighted;
          weighted = 18'(mid_sample[group][row][column]) * 18'(mid_weight_y[group])
                     + 18'(mid_sample[group][row + 1][column]) * 18'(mid_frac_y[group]) + 18'd128;
          pred_data[10*(16*group + 4*row + column) +: 10] <= 10'(weighted >> 8);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      pred_valid <= 1'b0;
    else
      pred_valid <= mid_valid;
  end

endmodule
