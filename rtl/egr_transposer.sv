// Egress transposer. The eight path blocks of a group are collected by byte
// lane into one of two group buffers, with masked bytes forced to 0xFF, and
// each full buffer is written out as 16 column words of the output row buffer.
// In block 16 the buffer also holds the group's H1 and H2 bytes, and its H1
// and H2 words follow the column words. The completed-block count steps, in
// Gray code, once the last word of a block is written or in turn for a
// skipped block.
module egr_transposer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         scan_en,

  input  logic         pb_valid,
  input  logic [127:0] pb_data,
  input  logic [15:0]  pb_mask,
  input  logic [3:0]   pb_group,
  input  logic [2:0]   pb_index,
  input  logic         pb_block16,
  input  logic [7:0]   pb_h1,
  input  logic [7:0]   pb_h2,
  input  logic         pb_slot,
  input  logic         pb_last,
  input  logic         pb_skip,

  output logic         rbo_wr_en,
  output logic [8:0]   rbo_wr_addr,
  output logic [31:0]  rbo_wr_data0,
  output logic [31:0]  rbo_wr_data1,

  output logic [1:0]   fab_gray
);

  localparam int BUFFERS = 2;
  localparam int LANES   = 8;

  // Masked bytes
  logic [127:0] block_bytes;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      block_bytes[127-8*c -: 8] = pb_mask[c] ? 8'hFF : pb_data[127-8*c -: 8];
    end
  end

  // Collection
  logic               path_block;
  logic               group_closes;
  logic               fill_buffer;
  logic               drain_buffer;
  logic [BUFFERS-1:0] buffer_full;
  logic [127:0]       column_store [BUFFERS][LANES];
  logic [15:0]        header_store [BUFFERS][LANES];
  logic [3:0]         buffer_group [BUFFERS];
  logic               buffer_slot [BUFFERS];
  logic               buffer_block16 [BUFFERS];
  logic               buffer_last [BUFFERS];

  assign path_block   = pb_valid & ~hold;
  assign group_closes = path_block & (pb_index == 3'd7);

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic         lane_clk;
      logic [127:0] lane_bytes;
      logic [15:0]  lane_header;

      clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (path_block && fill_buffer == 1'(b) && pb_index == 3'(i)),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      // H1 and H2 are taken in every block and written out only in block 16
      always_ff @(posedge lane_clk) begin
        lane_bytes  <= block_bytes;
        lane_header <= {pb_h1, pb_h2};
      end

      assign column_store[b][i] = lane_bytes;
      assign header_store[b][i] = lane_header;

      // The group closes with its lane 7 path block
      if (i == LANES - 1) begin : g_descriptor
        logic [3:0] group;
        logic       slot;
        logic       block16;
        logic       last;

        always_ff @(posedge lane_clk) begin
          group   <= pb_group;
          slot    <= pb_slot;
          block16 <= pb_block16;
          last    <= pb_last;
        end

        assign buffer_group[b]   = group;
        assign buffer_slot[b]    = slot;
        assign buffer_block16[b] = block16;
        assign buffer_last[b]    = last;
      end
    end
  end

  // Write scheduling. A buffer drains in 16 steps, or 18 in block 16, where
  // steps 16 and 17 write the H1 and H2 words.
  logic       draining;
  logic [4:0] step;
  logic       final_step;
  logic       header_step;
  logic [3:0] drain_group;
  logic       drain_slot;
  logic       drain_block16;
  logic       drain_last;
  logic       drain_next;
  logic [1:0] full_next;

  assign drain_group   = buffer_group[drain_buffer];
  assign drain_slot    = buffer_slot[drain_buffer];
  assign drain_block16 = buffer_block16[drain_buffer];
  assign drain_last    = buffer_last[drain_buffer];
  assign header_step   = step[4];
  assign final_step    = drain_block16 ? (step == 5'd17) : (step == 5'd15);

  // Buffer state after this cycle. Draining is kept in a flop of its own
  // because it enables the write.
  always_comb begin
    full_next  = buffer_full;
    drain_next = drain_buffer;
    if (group_closes) begin
      full_next[fill_buffer] = 1'b1;
    end
    if (draining && final_step) begin
      full_next[drain_buffer] = 1'b0;
      drain_next              = ~drain_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer  <= 1'b0;
      drain_buffer <= 1'b0;
      buffer_full  <= '0;
      step         <= 5'd0;
      draining     <= 1'b0;
    end else if (hold) begin
      fill_buffer  <= 1'b0;
      drain_buffer <= 1'b0;
      buffer_full  <= '0;
      step         <= 5'd0;
      draining     <= 1'b0;
    end else begin
      if (group_closes) begin
        fill_buffer <= ~fill_buffer;
      end
      buffer_full  <= full_next;
      drain_buffer <= drain_next;
      draining     <= full_next[drain_next];
      if (draining) begin
        step <= final_step ? 5'd0 : step + 5'd1;
      end
    end
  end

  // Word select
  logic [63:0] column_word;
  logic [63:0] header_word;
  logic [8:0]  column_addr;
  logic [8:0]  header_addr;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      column_word[63-8*i -: 8] = column_store[drain_buffer][i][127-8*step[3:0] -: 8];
      header_word[63-8*i -: 8] = step[0] ? header_store[drain_buffer][i][7:0]
                                         : header_store[drain_buffer][i][15:8];
    end
  end

  assign column_addr = 9'(drain_slot) * 9'd192 + 9'(step[3:0]) * 9'd12 + 9'(drain_group);
  assign header_addr = (step[0] ? 9'd396 : 9'd384) + 9'(drain_group);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbo_wr_en <= 1'b0;
    end else begin
      rbo_wr_en <= draining & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    rbo_wr_addr  <= header_step ? header_addr : column_addr;
    rbo_wr_data0 <= header_step ? header_word[63:32] : column_word[63:32];
    rbo_wr_data1 <= header_step ? header_word[31:0] : column_word[31:0];
  end

  // Completed-block count. The count steps one cycle after the block's last
  // word is written, so the line side never reads ahead of the write.
  logic       block_written;
  logic       block_step;
  logic [1:0] skips_waiting;
  logic       skip_step;
  logic       last_pending;

  always_comb begin
    last_pending = block_written | block_step;
    for (int b = 0; b < BUFFERS; b++) begin
      last_pending = last_pending | (buffer_full[b] & buffer_last[b]);
    end
  end

  // A skip steps only when no earlier block still waits for its last word
  assign skip_step = (skips_waiting != 2'd0) & ~last_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_written <= 1'b0;
      block_step    <= 1'b0;
      skips_waiting <= 2'd0;
      fab_gray      <= 2'b00;
    end else if (hold) begin
      block_written <= 1'b0;
      block_step    <= 1'b0;
      skips_waiting <= 2'd0;
      fab_gray      <= 2'b00;
    end else begin
      block_written <= draining & final_step & drain_last;
      block_step    <= block_written;
      skips_waiting <= skips_waiting + {1'b0, pb_skip} - {1'b0, skip_step};
      if (block_step || skip_step) begin
        fab_gray <= {fab_gray[0], ~fab_gray[1]};
      end
    end
  end

  // Collection must never overtake writing
  always_ff @(posedge clk) begin
    if (!scan_en && !hold) begin
      assert (!(path_block && buffer_full[fill_buffer]))
        else $error("egr_transposer: path block into a buffer not yet written");
      assert (!(block_step && skip_step))
        else $error("egr_transposer: a written and a skipped block in one cycle");
    end
  end

endmodule
