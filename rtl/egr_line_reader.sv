// Egress line reader. It counts word, column and row of the egress frame from
// tbo_fp and maps each payload column to its block and column in the output
// row buffer, reading three cycles ahead of the port. At the first word of a
// block it decides from the synchronized completed-block count whether the
// fabric side wrote the block, steps its own count of started blocks and
// names the next block in hdr_need. Blocks that were not written go out as
// all-ones, and overhead other than H1 and H2 as zero.
module egr_line_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        tbo_fp,
  output logic [31:0] tbo_data0,
  output logic [31:0] tbo_data1,
  output logic        tbo_j0,

  output logic        rbo_rd_en,
  output logic [8:0]  rbo_rd_addr,
  input  logic [31:0] rbo_rd_data0,
  input  logic [31:0] rbo_rd_data1,

  input  logic [1:0]  fab_gray,
  output logic [1:0]  rd_gray,
  output logic [5:0]  hdr_need
);

  // Output kinds
  localparam logic [1:0] SEND_ZERO = 2'd0;
  localparam logic [1:0] SEND_ONES = 2'd1;
  localparam logic [1:0] SEND_READ = 2'd2;

  // Frame pulse
  logic frame_pulse;
  logic framing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pulse <= 1'b0;
      framing     <= 1'b0;
    end else begin
      frame_pulse <= tbo_fp;
      if (frame_pulse) begin
        framing <= 1'b1;
      end
    end
  end

  // Frame position. In the cycle after tbo_fp the request stage stands at word
  // 0, which is overhead, so the counters jump straight to word 1.
  logic [3:0] word;
  logic [6:0] column;
  logic [3:0] row;
  logic [3:0] block_column;
  logic [5:0] block_number;
  logic       counting;
  logic       payload;
  logic       header_h1;
  logic       header_h2;
  logic       frame_start;

  assign counting    = framing & ~frame_pulse;
  assign payload     = (column >= 7'd3) | (row == 4'd3 && column == 7'd2);
  assign header_h1   = row == 4'd3 && column == 7'd0;
  assign header_h2   = row == 4'd3 && column == 7'd1;
  assign frame_start = row == 4'd0 && column == 7'd0 && word == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word         <= 4'd0;
      column       <= 7'd0;
      row          <= 4'd0;
      block_column <= 4'd0;
      block_number <= 6'd0;
    end else if (frame_pulse) begin
      word         <= 4'd1;
      column       <= 7'd0;
      row          <= 4'd0;
      block_column <= 4'd0;
      block_number <= 6'd0;
    end else if (framing) begin
      if (word == 4'd11) begin
        word <= 4'd0;
        if (payload) begin
          block_column <= block_column + 4'd1;
          if (block_column == 4'd15) begin
            block_number <= block_number + 6'd1;
          end
        end
        if (column == 7'd89) begin
          column <= 7'd0;
          if (row == 4'd8) begin
            row          <= 4'd0;
            block_column <= 4'd0;
            block_number <= 6'd0;
          end else begin
            row <= row + 4'd1;
          end
        end else begin
          column <= column + 7'd1;
        end
      end else begin
        word <= word + 4'd1;
      end
    end
  end

  // Completed-block count from the fabric side
  logic [1:0] fab_sync;
  logic [1:0] completed;
  logic [1:0] started;

  sync_bit u_fab_sync0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_gray[0]),
    .q     (fab_sync[0])
  );

  sync_bit u_fab_sync1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_gray[1]),
    .q     (fab_sync[1])
  );

  // One stage more than the hold's synchronizer, so a count that a fabric
  // reset clears arrives no earlier than the hold. It reads zero in hold.
  logic [1:0] fab_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_seen <= 2'b00;
    end else if (hold) begin
      fab_seen <= 2'b00;
    end else begin
      fab_seen <= fab_sync;
    end
  end

  assign completed = {fab_seen[1], fab_seen[1] ^ fab_seen[0]};
  assign started   = {rd_gray[1], rd_gray[1] ^ rd_gray[0]};

  // Block start. A block is taken only when the fabric side has completed it
  // and it carries the number that hdr_need asked for. The number differs only
  // in the first block after hold or after tbo_fp moved, and the block is then
  // sent as all-ones.
  logic block_start;
  logic block_written;
  logic block_ready;
  logic block_slot;
  logic ready;
  logic slot;
  logic need_named;
  logic [5:0] need_number;

  assign block_start   = counting & payload & (word == 4'd0) & (block_column == 4'd0);
  assign block_written = (completed - started == 2'd1) & (block_number == need_number) & ~hold;
  assign ready         = block_start ? block_written : block_ready & ~hold;
  assign slot          = block_start ? started[0] : block_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      block_slot  <= 1'b0;
      rd_gray     <= 2'b00;
      need_named  <= 1'b0;
    end else if (hold) begin
      block_ready <= 1'b0;
      block_slot  <= 1'b0;
      rd_gray     <= 2'b00;
      need_named  <= 1'b0;
    end else if (block_start) begin
      block_ready <= block_written;
      block_slot  <= started[0];
      rd_gray     <= {rd_gray[0], ~rd_gray[1]};
      need_named  <= 1'b1;
    end
  end

  // hdr_need has no reset and no hold, so that a reset never changes it
  // while the generator may read it. Until the first block start after a
  // reset or hold names a block, block 0 is the one needed, as the
  // generator also assumes.
  always_ff @(posedge clk) begin
    if (block_start) begin
      hdr_need <= (block_number == 6'd48) ? 6'd0 : block_number + 6'd1;
    end
  end

  assign need_number = need_named ? hdr_need : 6'd0;

  // Row buffer read
  logic       buffer_word;
  logic [8:0] column_addr;

  assign buffer_word = counting & (payload | header_h1 | header_h2);
  assign column_addr = 9'(slot) * 9'd192 + 9'(block_column) * 9'd12 + 9'(word);
  assign rbo_rd_en   = buffer_word & ready;

  always_comb begin
    if (header_h1) begin
      rbo_rd_addr = 9'd384 + 9'(word);
    end else if (header_h2) begin
      rbo_rd_addr = 9'd396 + 9'(word);
    end else begin
      rbo_rd_addr = column_addr;
    end
  end

  // Output pipeline, matched to the read latency
  logic [1:0] send_kind;
  logic       send_j0;
  logic [1:0] kind_delay [2];
  logic       j0_delay [2];

  always_comb begin
    if (!buffer_word) begin
      send_kind = SEND_ZERO;
    end else if (ready) begin
      send_kind = SEND_READ;
    end else begin
      send_kind = SEND_ONES;
    end
  end

  assign send_j0 = frame_pulse | (counting & frame_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_delay[0] <= SEND_ZERO;
      kind_delay[1] <= SEND_ZERO;
      j0_delay[0]   <= 1'b0;
      j0_delay[1]   <= 1'b0;
      tbo_data0     <= 32'd0;
      tbo_data1     <= 32'd0;
      tbo_j0        <= 1'b0;
    end else begin
      kind_delay[0] <= send_kind;
      kind_delay[1] <= kind_delay[0];
      j0_delay[0]   <= send_j0;
      j0_delay[1]   <= j0_delay[0];
      tbo_j0        <= j0_delay[1];
      case (kind_delay[1])
        SEND_READ: begin
          tbo_data0 <= rbo_rd_data0;
          tbo_data1 <= rbo_rd_data1;
        end
        SEND_ONES: begin
          tbo_data0 <= '1;
          tbo_data1 <= '1;
        end
        default: begin
          tbo_data0 <= 32'd0;
          tbo_data1 <= 32'd0;
        end
      endcase
    end
  end

endmodule
