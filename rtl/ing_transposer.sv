// Ingress transposer: turns completed row buffer blocks into cells.
// A block is read one group block at a time (in block 16 the group's H1 and H2
// words first, then columns 0 to 15) into one of two group block banks, while
// the other bank drains as beats towards the cell port. The interpreter tags
// each group block as it is read. When the line writer gets two blocks ahead,
// the group block being read and the rest of the block are dropped and counted.
module ing_transposer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        init_done,
  input  logic        scan_en,

  input  logic [1:0]  wr_gray,
  input  logic [5:0]  hdr_block0,
  input  logic [5:0]  hdr_block1,

  output logic        rb_rd_en,
  output logic [8:0]  rb_rd_addr,
  input  logic [31:0] rb_rd_data0,
  input  logic [31:0] rb_rd_data1,

  output logic        group_start,
  output logic [5:0]  group_block,
  output logic [3:0]  group_index,
  output logic        group_bank,
  output logic        group_abort,
  output logic [63:0] head_h1,
  output logic [63:0] head_h2,
  input  logic        group_busy,

  input  logic        tag_valid,
  input  logic        tag_bank,
  input  logic [2:0]  tag_cell,
  input  logic [15:0] tag_conn,
  input  logic [7:0]  tag_info,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [31:0] beat_tag,
  output logic        beat_last,

  output logic        locked,
  output logic [6:0]  drop_add
);

  localparam logic [1:0] KIND_COLUMN = 2'd0;
  localparam logic [1:0] KIND_H1     = 2'd1;
  localparam logic [1:0] KIND_H2     = 2'd2;

  // Completed-block count from the line side

  logic [1:0] gray_sync;
  logic [1:0] written;
  logic [1:0] consumed;
  logic [1:0] available;
  logic       overrun;

  sync_bit u_sync_gray0 (
    .clk (clk),
    .rst_n (rst_n),
    .d (wr_gray[0]),
    .q (gray_sync[0])
  );

  sync_bit u_sync_gray1 (
    .clk (clk),
    .rst_n (rst_n),
    .d (wr_gray[1]),
    .q (gray_sync[1])
  );

  // One stage more than the hold's synchronizer, so a count that a line
  // reset clears arrives no earlier than the hold. It reads zero in hold.
  logic [1:0] gray_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_seen <= 2'b00;
    end else if (hold) begin
      gray_seen <= 2'b00;
    end else begin
      gray_seen <= gray_sync;
    end
  end

  assign written   = {gray_seen[1], gray_seen[1] ^ gray_seen[0]};
  assign available = written - consumed;
  assign overrun   = available[1];

  // Bank state

  logic [1:0] filled;
  logic       write_bank;
  logic       drain_bank;
  logic [3:0] drain_index;
  logic       accept;
  logic [1:0] low_free;
  logic [1:0] high_free;

  assign beat_valid = filled[drain_bank];
  assign accept     = beat_valid & beat_ready;

  // Columns 0 to 7 are last used by beat 14 and columns 8 to 15 by beat 15.
  // A read issued now lands three cycles later, so a beat taken in this cycle
  // already frees its columns.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      low_free[b]  = ~filled[b] | ((drain_bank == b[0]) & ((drain_index == 4'd15) | ((drain_index == 4'd14) & accept)));
      high_free[b] = ~filled[b] | ((drain_bank == b[0]) & (drain_index == 4'd15) & accept);
    end
  end

  // Block and group read control

  logic       block_active;
  logic [5:0] block_number;
  logic       block16;
  logic [3:0] group;
  logic       reading;
  logic       read_h2;
  logic [3:0] read_column;
  logic [8:0] read_address;
  logic [5:0] header;
  logic       send;
  logic       column_free;
  logic       start;
  logic       issue;
  logic       commit;
  logic       drop;
  logic       start_delayed;

  assign header      = consumed[0] ? hdr_block1 : hdr_block0;
  assign send        = locked | (init_done & (header == 6'd0));
  assign column_free = read_column[3] ? high_free[write_bank] : low_free[write_bank];
  assign drop        = block_active & (overrun | hold);
  assign start       = block_active & ~drop & ~reading & (group != 4'd12) & ~group_busy & low_free[write_bank];
  assign issue       = reading & ~drop & (read_h2 | column_free);
  assign commit      = issue & ~read_h2 & (read_column == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed     <= 2'd0;
      block_active <= 1'b0;
      block_number <= 6'd0;
      block16      <= 1'b0;
      group        <= 4'd0;
      locked       <= 1'b0;
      drop_add     <= 7'd0;
    end else begin
      drop_add <= 7'd0;
      if (hold) begin
        consumed     <= 2'd0;
        block_active <= 1'b0;
        locked       <= 1'b0;
      end else if (block_active) begin
        if (overrun) begin
          drop_add     <= {4'd12 - group, 3'b000};
          consumed     <= consumed + 2'd1;
          block_active <= 1'b0;
        end else if (group == 4'd12) begin
          consumed     <= consumed + 2'd1;
          block_active <= 1'b0;
        end else if (commit) begin
          group <= group + 4'd1;
        end
      end else if (available != 2'd0) begin
        // A block found already overrun is not sampled: its header may be changing
        if (overrun) begin
          consumed <= consumed + 2'd1;
          if (locked) begin
            drop_add <= 7'd96;
          end
        end else if (send) begin
          block_active <= 1'b1;
          block_number <= header;
          block16      <= header == 6'd16;
          group        <= 4'd0;
          locked       <= 1'b1;
        end else begin
          consumed <= consumed + 2'd1;
        end
      end
    end
  end

  // Block, group and bank hold still from a group's start to its commit
  assign group_block = block_number;
  assign group_index = group;
  assign group_bank  = write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_h2       <= 1'b0;
      read_column   <= 4'd0;
      read_address  <= 9'd0;
      write_bank    <= 1'b0;
      start_delayed <= 1'b0;
      group_start   <= 1'b0;
      group_abort   <= 1'b0;
    end else begin
      start_delayed <= start;
      group_start   <= start_delayed & ~drop;
      group_abort   <= drop & reading;
      if (drop) begin
        reading <= 1'b0;
      end else if (start) begin
        reading <= 1'b1;
        read_h2 <= block16;
        if (block16) begin
          read_column  <= 4'd0;
          read_address <= 9'd396 + {5'd0, group};
        end else begin
          read_column  <= 4'd1;
          read_address <= {1'b0, consumed[0], consumed[0], 2'b00, group} + 9'd12;
        end
      end else if (issue) begin
        if (read_h2) begin
          read_h2      <= 1'b0;
          read_address <= {1'b0, consumed[0], consumed[0], 2'b00, group};
        end else begin
          read_column  <= read_column + 4'd1;
          read_address <= read_address + 9'd12;
        end
        if (commit) begin
          reading    <= 1'b0;
          write_bank <= ~write_bank;
        end
      end
    end
  end

  // Read requests and their landing

  logic       stage0_valid;
  logic [1:0] stage0_kind;
  logic [3:0] stage0_column;
  logic       stage0_bank;
  logic       stage1_valid;
  logic [1:0] stage1_kind;
  logic [3:0] stage1_column;
  logic       stage1_bank;
  logic       stage2_valid;
  logic [1:0] stage2_kind;
  logic [3:0] stage2_column;
  logic       stage2_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rd_en      <= 1'b0;
      rb_rd_addr    <= 9'd0;
      stage0_valid  <= 1'b0;
      stage0_kind   <= KIND_COLUMN;
      stage0_column <= 4'd0;
      stage0_bank   <= 1'b0;
      stage1_valid  <= 1'b0;
      stage1_kind   <= KIND_COLUMN;
      stage1_column <= 4'd0;
      stage1_bank   <= 1'b0;
      stage2_valid  <= 1'b0;
      stage2_kind   <= KIND_COLUMN;
      stage2_column <= 4'd0;
      stage2_bank   <= 1'b0;
    end else begin
      rb_rd_en     <= start | issue;
      stage0_valid <= start | issue;
      if (start) begin
        rb_rd_addr    <= block16 ? {5'b11000, group} : {1'b0, consumed[0], consumed[0], 2'b00, group};
        stage0_kind   <= block16 ? KIND_H1 : KIND_COLUMN;
        stage0_column <= 4'd0;
        stage0_bank   <= write_bank;
      end else if (issue) begin
        rb_rd_addr    <= read_address;
        stage0_kind   <= read_h2 ? KIND_H2 : KIND_COLUMN;
        stage0_column <= read_column;
        stage0_bank   <= write_bank;
      end

      stage1_valid  <= stage0_valid;
      stage1_kind   <= stage0_kind;
      stage1_column <= stage0_column;
      stage1_bank   <= stage0_bank;

      stage2_valid  <= stage1_valid;
      stage2_kind   <= stage1_kind;
      stage2_column <= stage1_column;
      stage2_bank   <= stage1_bank;
    end
  end

  // Group block banks, one clock gate per 64-bit column word

  logic [63:0] read_word;
  logic [63:0] column_word [2][16];

  assign read_word = {rb_rd_data0, rb_rd_data1};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 16; c++) begin : g_column
      logic load;
      logic column_clock;

      assign load = stage2_valid & (stage2_kind == KIND_COLUMN) & (stage2_bank == b) & (stage2_column == c);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (column_clock)
      );

      logic [63:0] stored;

      always_ff @(posedge column_clock) begin
        stored <= read_word;
      end

      assign column_word[b][c] = stored;
    end
  end

  // H1 and H2 words for the interpreter

  logic h1_clock;
  logic h2_clock;

  clock_gate u_gate_h1 (
    .clk       (clk),
    .enable    (stage2_valid & (stage2_kind == KIND_H1)),
    .scan_en   (scan_en),
    .gated_clk (h1_clock)
  );

  clock_gate u_gate_h2 (
    .clk       (clk),
    .enable    (stage2_valid & (stage2_kind == KIND_H2)),
    .scan_en   (scan_en),
    .gated_clk (h2_clock)
  );

  always_ff @(posedge h1_clock) begin
    head_h1 <= read_word;
  end

  always_ff @(posedge h2_clock) begin
    head_h2 <= read_word;
  end

  // Tags per bank and cell

  logic [23:0] tag_store [2][8];
  logic [5:0]  bank_block [2];

  for (genvar b = 0; b < 2; b++) begin : g_tag_bank
    for (genvar j = 0; j < 8; j++) begin : g_tag_cell
      logic tag_clock;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (tag_valid & (tag_bank == b) & (tag_cell == j)),
        .scan_en   (scan_en),
        .gated_clk (tag_clock)
      );

      logic [23:0] stored;

      always_ff @(posedge tag_clock) begin
        stored <= {tag_conn, tag_info};
      end

      assign tag_store[b][j] = stored;
    end

    always_ff @(posedge clk) begin
      if (start && write_bank == b) begin
        bank_block[b] <= block_number;
      end
    end
  end

  // Bank fill and drain

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled      <= 2'b00;
      drain_bank  <= 1'b0;
      drain_index <= 4'd0;
    end else begin
      if (stage2_valid && stage2_kind == KIND_COLUMN && stage2_column == 4'd15) begin
        filled[stage2_bank] <= 1'b1;
      end
      if (accept) begin
        drain_index <= drain_index + 4'd1;
        if (drain_index == 4'd15) begin
          filled[drain_bank] <= 1'b0;
          drain_bank         <= ~drain_bank;
        end
      end
    end
  end

  // Beat select: byte k of the beat is column 8 * half + k of the cell's path

  logic [2:0]  drain_cell;
  logic        drain_half;
  logic [23:0] drain_tag;

  assign drain_cell = drain_index[3:1];
  assign drain_half = drain_index[0];
  assign drain_tag  = tag_store[drain_bank][drain_cell];
  assign beat_last  = drain_half;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_data[63 - 8 * k -: 8] = column_word[drain_bank][{drain_half, k[2:0]}][63 - 8 * drain_cell -: 8];
    end
  end

  // Only the first beat's tag is used; the cell port holds it for the second
  assign beat_tag = {drain_tag[23:8], bank_block[drain_bank], drain_tag[7:0], 2'b00};

endmodule
