// Ingress line writer: payload and pointer columns of both ports into the row buffer.
// The writer counts word, column and row from tbi_j0 and writes every payload
// word of a block into the block's slot, and the H1 and H2 columns of row 3
// into their own words. Slots alternate by block sequence, the slot's header
// takes the block number at the block's first word, and the Gray count of
// completed blocks steps once the block's last word is in.
module ing_line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic [31:0] tbi_data0,
  input  logic [31:0] tbi_data1,
  input  logic        tbi_j0,

  output logic        rb_wr_en,
  output logic [8:0]  rb_wr_addr,
  output logic [31:0] rb_wr_data0,
  output logic [31:0] rb_wr_data1,

  output logic [5:0]  hdr_block0,
  output logic [5:0]  hdr_block1,
  output logic [1:0]  wr_gray
);

  // Port registers

  logic [31:0] data0;
  logic [31:0] data1;
  logic        frame_start;

  always_ff @(posedge clk) begin
    data0 <= tbi_data0;
    data1 <= tbi_data1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= tbi_j0 & ~hold;
    end
  end

  assign rb_wr_data0 = data0;
  assign rb_wr_data1 = data1;

  // Frame position of the registered word. A frame start restarts every
  // count, and the block at block 0 in the slot that was being filled.

  logic       running;
  logic [3:0] word;
  logic [6:0] column;
  logic [3:0] row;
  logic [8:0] address;
  logic [5:0] block;

  logic       active;
  logic [3:0] here_word;
  logic [6:0] here_column;
  logic [3:0] here_row;
  logic [8:0] here_address;
  logic [5:0] here_block;
  logic       slot;

  assign slot         = address[8] | (address[7] & address[6]);
  assign active       = running | frame_start;
  assign here_word    = frame_start ? 4'd0 : word;
  assign here_column  = frame_start ? 7'd0 : column;
  assign here_row     = frame_start ? 4'd0 : row;
  assign here_address = frame_start ? {1'b0, slot, slot, 6'd0} : address;
  assign here_block   = frame_start ? 6'd0 : block;

  logic payload;
  logic pointer_h1;
  logic pointer_h2;
  logic payload_write;
  logic block_end;

  assign payload       = (here_column >= 7'd3) | ((here_row == 4'd3) & (here_column == 7'd2));
  assign pointer_h1    = (here_row == 4'd3) & (here_column == 7'd0);
  assign pointer_h2    = (here_row == 4'd3) & (here_column == 7'd1);
  assign payload_write = active & payload;
  assign block_end     = payload_write & ((here_address == 9'd191) | (here_address == 9'd383));

  // Row buffer write

  assign rb_wr_en = active & (payload | pointer_h1 | pointer_h2);

  always_comb begin
    if (payload) begin
      rb_wr_addr = here_address;
    end else if (pointer_h1) begin
      rb_wr_addr = 9'd384 + {5'd0, here_word};
    end else begin
      rb_wr_addr = 9'd396 + {5'd0, here_word};
    end
  end

  // Counts

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      word    <= 4'd0;
      column  <= 7'd0;
      row     <= 4'd0;
      address <= 9'd0;
      block   <= 6'd0;
    end else if (hold) begin
      running <= 1'b0;
      word    <= 4'd0;
      column  <= 7'd0;
      row     <= 4'd0;
      address <= 9'd0;
      block   <= 6'd0;
    end else if (active) begin
      running <= 1'b1;
      word    <= (here_word == 4'd11) ? 4'd0 : here_word + 4'd1;
      column  <= here_column;
      row     <= here_row;
      address <= here_address;
      block   <= here_block;
      if (here_word == 4'd11) begin
        column <= (here_column == 7'd89) ? 7'd0 : here_column + 7'd1;
        if (here_column == 7'd89) begin
          row <= (here_row == 4'd8) ? 4'd0 : here_row + 4'd1;
        end
      end
      if (payload_write) begin
        address <= (here_address == 9'd383) ? 9'd0 : here_address + 9'd1;
      end
      if (block_end) begin
        block <= (here_block == 6'd48) ? 6'd0 : here_block + 6'd1;
      end
    end
  end

  // Completed-block count. It steps one cycle after the block's last write,
  // so the word is in the macro before it is seen.
  logic block_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      wr_gray    <= 2'b00;
    end else if (hold) begin
      block_done <= 1'b0;
      wr_gray    <= 2'b00;
    end else begin
      block_done <= block_end;
      if (block_done) begin
        wr_gray <= {wr_gray[0], ~wr_gray[1]};
      end
    end
  end

  // Headers have no reset and no hold. The fabric side reads one only after
  // a count step since its last hold, so it always finds a block written
  // since then, and a reset never changes a header under that read.
  always_ff @(posedge clk) begin
    if (payload_write && here_address == 9'd0) begin
      hdr_block0 <= here_block;
    end
    if (payload_write && here_address == 9'd192) begin
      hdr_block1 <= here_block;
    end
  end

endmodule
