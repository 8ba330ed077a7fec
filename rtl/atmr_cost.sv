// Cost unit
module atmr_cost #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_reg_n,
  input  logic                 scan_en,

  input  logic                 pred_valid,
  input  logic [LANES*10-1:0]  pred_data,
  input  logic [LANES/16-1:0]  pred_group,
  input  logic                 pred_first,
  input  logic                 pred_last,
  input  logic [1:0]           template_load,
  input  logic [159:0]         above_rd_data,
  input  logic [159:0]         left_rd_data,
  input  logic [3:0]           round_count,

  output logic                 sad_valid,
  output logic [17:0]          sad_value
);

  localparam int Groups = LANES / 16;
  localparam int Pairs = LANES / 2;

  // Hold each group's template block
  logic [159:0] template_block [Groups];

  for (genvar group = 0; group < Groups; group++) begin : g_template
    logic         template_clk;
    logic         template_enable;
    logic [159:0] source;
    logic [159:0] stored;

    if (LANES == 32) begin : g_paired
      assign template_enable = template_load[group];
      assign source = (group == 0) ? above_rd_data : left_rd_data;
    end else begin : g_serial
      assign template_enable = |template_load;
      assign source = template_load[1] ? left_rd_data : above_rd_data;
    end

    atmr_clock_gate u_template_gate (
      .clk         (clk),
      .enable      (template_enable),
      .test_enable (scan_en),
      .gated_clk   (template_clk)
    );

    always_ff @(posedge template_clk)
      stored <= source;

    assign template_block[group] = stored;
  end

  // Sum absolute differences in pairs
  logic             pair_valid;
  logic             pair_first;
  logic             pair_last;
  logic [10:0]      pair_sum [Pairs];
  logic             pair_clk;

  atmr_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pred_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first <= pred_first;
    pair_last <= pred_last;
    for (int pair = 0; pair < Pairs; pair++) begin
      logic [9:0] distance [2];
      for (int half = 0; half < 2; half++) begin
        int lane;
        logic [9:0] predicted;
        logic [9:0] expected;
        logic [10:0] difference;
        lane = 2 * pair + half;
        predicted = pred_data[10*lane +: 10];
        expected = template_block[lane / 16][10*(lane % 16) +: 10];
        difference = {1'b0, predicted} - {1'b0, expected};
        if (!pred_group[lane / 16])
          distance[half] = 10'd0;
        else if (difference[10])
          distance[half] = 10'(-difference);
        else
          distance[half] = difference[9:0];
      end
      pair_sum[pair] <= {1'b0, distance[0]} + {1'b0, distance[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= pred_valid;
  end

  // Add the pairs
  logic        block_valid;
  logic        block_first;
  logic        block_last;
  logic [14:0] block_sum;
  logic        block_clk;
  logic [14:0] tree_sum;

  always_comb begin
    tree_sum = 15'd0;
    for (int pair = 0; pair < Pairs; pair++)
      tree_sum = tree_sum + 15'(pair_sum[pair]);
  end

  atmr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_first <= pair_first;
    block_last <= pair_last;
    block_sum <= tree_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      block_valid <= 1'b0;
    else
      block_valid <= pair_valid;
  end

  // Rotate one accumulator per candidate. The beat's candidate always sits
  // in entry 0, so the loop is a single adder from register to register.
  logic [17:0] ring [9];
  logic [17:0] accumulated;
  logic        ring_clk;
  logic        final_clk;

  assign accumulated = (block_first ? 18'd0 : ring[0]) + 18'(block_sum);

  atmr_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (4'(entry) + 4'd1 == round_count)
        ring[entry] <= accumulated;
      else
        ring[entry] <= ring[entry + 1];
    end
    ring[8] <= accumulated;
  end

  atmr_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (block_valid && block_last),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk)
    sad_value <= accumulated;

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      sad_valid <= 1'b0;
    else
      sad_valid <= block_valid && block_last;
  end

endmodule
