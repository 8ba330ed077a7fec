// Affine template-matching refinement
module atmr #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,

  input  logic          ref_valid,
  output logic          ref_ready,
  input  logic [127:0]  ref_data,

  input  logic          tpl_valid,
  output logic          tpl_ready,
  input  logic [159:0]  tpl_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [127:0]  res_data,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Tie the scan outputs low until the flow stitches the chains
  assign scan_out = 16'd0;

  logic rst_reg_n;

  // Register the reset once
  always_ff @(posedge clk)
    rst_reg_n <= rst_n;

  // Descriptors and sizes
  logic          desc_valid;
  logic          desc_ready;
  logic [14:0]   desc_rel_x;
  logic [14:0]   desc_rel_y;
  logic [2:0]    desc_log2w;
  logic [2:0]    desc_log2h;
  logic          desc_unsupported;
  logic [107:0]  desc_mv;
  logic [2:0]    desc_rounds;
  logic          desc_quarter;
  logic          desc_sixteenth;
  logic          size_valid;
  logic          size_ready;
  logic [3:0]    size_above;
  logic [3:0]    size_left;

  // Window write and read
  logic          wr_buf;
  logic [3:0]    wr_en;
  logic [31:0]   wr_addr;
  logic [479:0]  wr_data;
  logic          win_avail;
  logic          win_buf;
  logic          win_release;
  logic          rd_buf;
  logic [3:0]    rd_en;
  logic [31:0]   rd_addr;
  logic [479:0]  rd_data;

  // Template blocks
  logic [6:0]    above_count;
  logic [6:0]    left_count;
  logic [5:0]    above_base;
  logic [5:0]    left_base;
  logic          above_rd_en;
  logic [5:0]    above_rd_index;
  logic [159:0]  above_rd_data;
  logic          left_rd_en;
  logic [5:0]    left_rd_index;
  logic [159:0]  left_rd_data;
  logic          tpl_release;
  logic [3:0]    release_above;
  logic [3:0]    release_left;

  // Warp, cost and search
  logic                 cu_start;
  logic                 cu_buf;
  logic [14:0]          cu_rel_x;
  logic [14:0]          cu_rel_y;
  logic [2:0]           cu_log2w;
  logic [2:0]           cu_log2h;
  logic [107:0]         cu_mv;
  logic                 round_start;
  logic [3:0]           round_count;
  logic [3:0]           round_phase_x;
  logic [3:0]           round_phase_y;
  logic [62:0]          round_offset_x;
  logic [62:0]          round_offset_y;
  logic [6:0]           round_min_x;
  logic [6:0]           round_min_y;
  logic [9:0]           round_low_x;
  logic [9:0]           round_high_x;
  logic [9:0]           round_low_y;
  logic [9:0]           round_high_y;
  logic                 pred_valid;
  logic [LANES*10-1:0]  pred_data;
  logic [LANES/16-1:0]  pred_group;
  logic                 pred_first;
  logic                 pred_last;
  logic [1:0]           template_load;
  logic                 clamp_hit;
  logic                 sad_valid;
  logic [17:0]          sad_value;

  atmr_cmd u_cmd (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_reg_n        (rst_reg_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_rel_x       (desc_rel_x),
    .desc_rel_y       (desc_rel_y),
    .desc_log2w       (desc_log2w),
    .desc_log2h       (desc_log2h),
    .desc_unsupported (desc_unsupported),
    .desc_mv          (desc_mv),
    .desc_rounds      (desc_rounds),
    .desc_quarter     (desc_quarter),
    .desc_sixteenth   (desc_sixteenth),
    .size_valid       (size_valid),
    .size_ready       (size_ready),
    .size_above       (size_above),
    .size_left        (size_left)
  );

  atmr_ref_loader u_ref_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_reg_n   (rst_reg_n),
    .scan_en     (scan_en),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .wr_buf      (wr_buf),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .win_avail   (win_avail),
    .win_buf     (win_buf),
    .win_release (win_release)
  );

  atmr_ref_store u_ref_store (
    .clk       (clk),
    .rst_reg_n (rst_reg_n),
    .scan_en   (scan_en),
    .wr_buf    (wr_buf),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_buf    (rd_buf),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  atmr_tpl_loader u_tpl_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (scan_en),
    .tpl_valid      (tpl_valid),
    .tpl_ready      (tpl_ready),
    .tpl_data       (tpl_data),
    .size_valid     (size_valid),
    .size_ready     (size_ready),
    .size_above     (size_above),
    .size_left      (size_left),
    .above_count    (above_count),
    .left_count     (left_count),
    .above_base     (above_base),
    .left_base      (left_base),
    .above_rd_en    (above_rd_en),
    .above_rd_index (above_rd_index),
    .above_rd_data  (above_rd_data),
    .left_rd_en     (left_rd_en),
    .left_rd_index  (left_rd_index),
    .left_rd_data   (left_rd_data),
    .tpl_release    (tpl_release),
    .release_above  (release_above),
    .release_left   (release_left)
  );

  atmr_warp #(
    .LANES (LANES)
  ) u_warp (
    .clk            (clk),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (scan_en),
    .cu_start       (cu_start),
    .cu_buf         (cu_buf),
    .cu_rel_x       (cu_rel_x),
    .cu_rel_y       (cu_rel_y),
    .cu_log2w       (cu_log2w),
    .cu_log2h       (cu_log2h),
    .cu_mv          (cu_mv),
    .round_start    (round_start),
    .round_count    (round_count),
    .round_phase_x  (round_phase_x),
    .round_phase_y  (round_phase_y),
    .round_offset_x (round_offset_x),
    .round_offset_y (round_offset_y),
    .round_min_x    (round_min_x),
    .round_min_y    (round_min_y),
    .round_low_x    (round_low_x),
    .round_high_x   (round_high_x),
    .round_low_y    (round_low_y),
    .round_high_y   (round_high_y),
    .above_base     (above_base),
    .left_base      (left_base),
    .above_rd_en    (above_rd_en),
    .above_rd_index (above_rd_index),
    .left_rd_en     (left_rd_en),
    .left_rd_index  (left_rd_index),
    .rd_buf         (rd_buf),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data),
    .pred_group     (pred_group),
    .pred_first     (pred_first),
    .pred_last      (pred_last),
    .template_load  (template_load),
    .clamp_hit      (clamp_hit)
  );

  atmr_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk           (clk),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (scan_en),
    .pred_valid    (pred_valid),
    .pred_data     (pred_data),
    .pred_group    (pred_group),
    .pred_first    (pred_first),
    .pred_last     (pred_last),
    .template_load (template_load),
    .above_rd_data (above_rd_data),
    .left_rd_data  (left_rd_data),
    .round_count   (round_count),
    .sad_valid     (sad_valid),
    .sad_value     (sad_value)
  );

  atmr_search u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_reg_n        (rst_reg_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_rel_x       (desc_rel_x),
    .desc_rel_y       (desc_rel_y),
    .desc_log2w       (desc_log2w),
    .desc_log2h       (desc_log2h),
    .desc_unsupported (desc_unsupported),
    .desc_mv          (desc_mv),
    .desc_rounds      (desc_rounds),
    .desc_quarter     (desc_quarter),
    .desc_sixteenth   (desc_sixteenth),
    .win_avail        (win_avail),
    .win_buf          (win_buf),
    .win_release      (win_release),
    .above_count      (above_count),
    .left_count       (left_count),
    .tpl_release      (tpl_release),
    .release_above    (release_above),
    .release_left     (release_left),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .cu_start         (cu_start),
    .cu_buf           (cu_buf),
    .cu_rel_x         (cu_rel_x),
    .cu_rel_y         (cu_rel_y),
    .cu_log2w         (cu_log2w),
    .cu_log2h         (cu_log2h),
    .cu_mv            (cu_mv),
    .round_start      (round_start),
    .round_count      (round_count),
    .round_phase_x    (round_phase_x),
    .round_phase_y    (round_phase_y),
    .round_offset_x   (round_offset_x),
    .round_offset_y   (round_offset_y),
    .round_min_x      (round_min_x),
    .round_min_y      (round_min_y),
    .round_low_x      (round_low_x),
    .round_high_x     (round_high_x),
    .round_low_y      (round_low_y),
    .round_high_y     (round_high_y),
    .clamp_hit        (clamp_hit),
    .sad_valid        (sad_valid),
    .sad_value        (sad_value)
  );

  // Turnaround: a round starts one cycle after its best update, so a first
  // cost beat within 15 cycles of the round start meets the limit of 16.
  // Count in RTL and check with an immediate assertion, because Yosys reads no
  // concurrent one.
  logic [3:0] beat_wait;

  always_ff @(posedge clk) begin
    if (!rst_reg_n || pred_valid)
      beat_wait <= 4'd0;
    else if (round_start)
      beat_wait <= 4'd1;
    else if (beat_wait != 4'd0 && beat_wait != 4'd15)
      beat_wait <= beat_wait + 4'd1;
  end

  always @(posedge clk) begin
    if (rst_reg_n)
      turnaround : assert (beat_wait != 4'd15 || pred_valid);
  end

endmodule
