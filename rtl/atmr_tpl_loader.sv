// Template block loader
module atmr_tpl_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,

  input  logic         tpl_valid,
  output logic         tpl_ready,
  input  logic [159:0] tpl_data,

  input  logic         size_valid,
  output logic         size_ready,
  input  logic [3:0]   size_above,
  input  logic [3:0]   size_left,

  output logic [6:0]   above_count,
  output logic [6:0]   left_count,
  output logic [5:0]   above_base,
  output logic [5:0]   left_base,
  input  logic         above_rd_en,
  input  logic [5:0]   above_rd_index,
  output logic [159:0] above_rd_data,
  input  logic         left_rd_en,
  input  logic [5:0]   left_rd_index,
  output logic [159:0] left_rd_data,
  input  logic         tpl_release,
  input  logic [3:0]   release_above,
  input  logic [3:0]   release_left
);

  logic         accept;
  logic [3:0]   block_index;
  logic [3:0]   block_index_next;
  logic         to_left;
  logic         to_left_next;
  logic         cu_done;

  logic [1:0]   slot_valid;
  logic [1:0]   slot_left;
  logic [159:0] slot_data [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   queued;
  logic [1:0]   queued_next;
  logic         head_valid;
  logic         head_left;
  logic [159:0] head_data;
  logic         write_above;
  logic         write_left;
  logic         write_done;

  logic [6:0]   above_release;
  logic [6:0]   left_release;
  logic [6:0]   above_used;
  logic [6:0]   left_used;
  logic [6:0]   above_used_next;
  logic [6:0]   left_used_next;
  logic         ring_room_next;

  logic [5:0]   above_write_index;
  logic [5:0]   left_write_index;
  logic [255:0] write_word;
  logic [159:0] above_word;
  logic [159:0] left_word;
  logic [95:0]  above_spare_unused;
  logic [95:0]  left_spare_unused;
  logic         above_read_pending;
  logic         left_read_pending;
  logic         above_read_clk;
  logic         left_read_clk;

  assign accept = tpl_valid && tpl_ready;

  // File each beat by its place in the CU
  assign to_left = block_index >= size_above;
  assign cu_done = {1'b0, block_index} + 5'd1 == {1'b0, size_above} + {1'b0, size_left};
  assign size_ready = accept && cu_done;

  always_ff @(posedge clk) begin
    if (!rst_reg_n)
      block_index <= 4'd0;
    else if (accept)
      block_index <= cu_done ? 4'd0 : block_index + 4'd1;
  end

  // Write queue of two slots, filled from the port and drained in order
  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (accept) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (write_done) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic         left;
    logic [159:0] data;

    atmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      left <= to_left;
      data <= tpl_data;
    end

    assign slot_left[slot] = left;
    assign slot_data[slot] = data;
  end

  // A read owns the macro's single port, so the head write waits for a
  // cycle without one. A ring is read once per block step. In a round of
  // three or more candidates its reads are at least three cycles apart and
  // a write slips by at most two cycles, one behind a blocked head and one
  // for a read on its own ring; the block then counts three edges after the
  // beat was taken, against one without reads. In a round of one candidate
  // (no diamond round, both crosses off) up to three steps issue on
  // consecutive cycles, so a ring can be read on three consecutive cycles,
  // a write waits three cycles and tpl_ready can stay low for three cycles.
  assign head_valid = slot_valid[read_slot];
  assign head_left = slot_left[read_slot];
  assign head_data = slot_data[read_slot];
  assign write_above = head_valid && !head_left && !above_rd_en;
  assign write_left = head_valid && head_left && !left_rd_en;
  assign write_done = write_above || write_left;

  // Track stored, taken and released blocks per ring
  assign above_release = tpl_release ? {3'b000, release_above} : 7'd0;
  assign left_release = tpl_release ? {3'b000, release_left} : 7'd0;
  assign above_used_next = above_used + {6'd0, accept && !to_left} - above_release;
  assign left_used_next = left_used + {6'd0, accept && to_left} - left_release;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      above_base <= 6'd0;
      left_base <= 6'd0;
      above_count <= 7'd0;
      left_count <= 7'd0;
      above_used <= 7'd0;
      left_used <= 7'd0;
    end else begin
      above_base <= above_base + above_release[5:0];
      left_base <= left_base + left_release[5:0];
      above_count <= above_count + {6'd0, write_above} - above_release;
      left_count <= left_count + {6'd0, write_left} - left_release;
      above_used <= above_used_next;
      left_used <= left_used_next;
    end
  end

  // Look one beat ahead for a size, ring room and a free slot. The next
  // size is not visible in the cycle after the last beat of a CU, and
  // tpl_ready stays low for that cycle.
  assign block_index_next = accept ? block_index + 4'd1 : block_index;
  assign to_left_next = block_index_next >= size_above;
  assign ring_room_next = to_left_next ? left_used_next != 7'd64 : above_used_next != 7'd64;
  assign queued = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign queued_next = queued + {1'b0, accept} - {1'b0, write_done};

  always_ff @(posedge clk)
    tpl_ready <= rst_n && rst_reg_n && size_valid && !size_ready && ring_room_next && queued_next <= 2'd1;

  // Macro ports
  assign above_write_index = above_base + above_count[5:0];
  assign left_write_index = left_base + left_count[5:0];
  assign write_word = {96'd0, head_data};

  atmr_sram_64x256 u_above (
    .clk   (clk),
    .ce    (above_rd_en || write_above),
    .we    (write_above),
    .addr  (above_rd_en ? above_rd_index : above_write_index),
    .wdata (write_word),
    .rdata ({above_spare_unused, above_word})
  );

  atmr_sram_64x256 u_left (
    .clk   (clk),
    .ce    (left_rd_en || write_left),
    .we    (write_left),
    .addr  (left_rd_en ? left_rd_index : left_write_index),
    .wdata (write_word),
    .rdata ({left_spare_unused, left_word})
  );

  // Read registers
  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      above_read_pending <= 1'b0;
      left_read_pending <= 1'b0;
    end else begin
      above_read_pending <= above_rd_en;
      left_read_pending <= left_rd_en;
    end
  end

  atmr_clock_gate u_above_read_gate (
    .clk         (clk),
    .enable      (above_read_pending),
    .test_enable (scan_en),
    .gated_clk   (above_read_clk)
  );

  atmr_clock_gate u_left_read_gate (
    .clk         (clk),
    .enable      (left_read_pending),
    .test_enable (scan_en),
    .gated_clk   (left_read_clk)
  );

  always_ff @(posedge above_read_clk)
    above_rd_data <= above_word;

  always_ff @(posedge left_read_clk)
    left_rd_data <= left_word;

  // Reads and releases stay within the stored blocks
  always @(posedge clk) begin
    if (rst_reg_n) begin
      assert (!above_rd_en || {1'b0, above_rd_index - above_base} < above_count);
      assert (!left_rd_en || {1'b0, left_rd_index - left_base} < left_count);
      assert (!tpl_release || ({3'b000, release_above} <= above_count && {3'b000, release_left} <= left_count));
    end
  end

endmodule
