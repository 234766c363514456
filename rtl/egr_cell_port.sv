// Egress cell port. Every fi_ beat is taken into a register and turned into
// four store writes one cycle later: the beat's two data words go to cell slot
// write_count mod 4 of its path, and the side byte from the tag goes under its
// byte mask into the side word in the other two stores. The 96 write counts are
// flops that step with the second beat, and after a fabric reset the port
// clears every side word before fi_ready rises.
module egr_cell_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  input  logic        fi_valid,
  output logic        fi_ready,
  input  logic [63:0] fi_data,
  // Only the path and the side byte are taken from the tag
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] fi_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fi_last,

  output logic        es_wr_en0,
  output logic        es_wr_en1,
  output logic        es_wr_en2,
  output logic        es_wr_en3,
  output logic [8:0]  es_wr_addr0,
  output logic [8:0]  es_wr_addr1,
  output logic [8:0]  es_wr_addr2,
  output logic [8:0]  es_wr_addr3,
  output logic [31:0] es_wr_data0,
  output logic [31:0] es_wr_data1,
  output logic [31:0] es_wr_data2,
  output logic [31:0] es_wr_data3,
  output logic [31:0] es_wr_mask0,
  output logic [31:0] es_wr_mask1,
  output logic [31:0] es_wr_mask2,
  output logic [31:0] es_wr_mask3,

  input  logic [6:0]  wc_path,
  output logic [3:0]  wc_count,

  output logic [3:0]  side_next_en,
  output logic [6:0]  side_next_path,

  output logic        init_done,
  input  logic        all_init_done,
  output logic        discard_inc
);

  localparam int PATHS = 96;

  // Input beat register
  logic        accept;
  logic        beat_valid;
  logic        beat_last;
  logic [6:0]  beat_path;
  logic [7:0]  beat_side;
  logic [63:0] beat_data;
  logic        beat_clk;

  assign accept = fi_valid & fi_ready;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
      beat_path <= 7'd0;
    end else begin
      beat_last <= fi_last;
      beat_path <= fi_tag[22:16];
    end
  end

  // The side byte is tag bits 9:2 as they stand: justification, J1, J1 byte, AIS
  always_ff @(posedge beat_clk) begin
    beat_side <= fi_tag[9:2];
    beat_data <= fi_data;
  end

  // Side word clearing
  logic       init_active;
  logic [6:0] init_path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_path   <= 7'd0;
      init_done   <= 1'b0;
    end else begin
      if (init_active) begin
        init_path <= init_path + 7'd1;
        if (init_path == 7'd127) begin
          init_active <= 1'b0;
        end
      end
      init_done <= ~init_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fi_ready <= 1'b0;
    end else begin
      fi_ready <= all_init_done & ~hold;
    end
  end

  // Write counts
  logic [3:0] write_count [PATHS];
  logic [1:0] beat_slot;
  logic       beat_keep;
  logic       beat_write;

  assign beat_keep  = ~(beat_path[6] & beat_path[5]);
  assign beat_write = beat_valid & beat_keep;

  always_comb begin
    beat_slot = 2'd0;
    for (int p = 0; p < PATHS; p++) begin
      if (beat_path == 7'(p)) begin
        beat_slot = write_count[p][1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        write_count[p] <= 4'd0;
      end
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (beat_valid && beat_last && beat_path == 7'(p)) begin
          write_count[p] <= write_count[p] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_count <= 4'd0;
    end else begin
      wc_count <= 4'd0;
      for (int p = 0; p < PATHS; p++) begin
        if (wc_path == 7'(p)) begin
          wc_count <= write_count[p];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_inc <= 1'b0;
    end else begin
      discard_inc <= beat_valid & beat_last & ~beat_keep;
    end
  end

  // Side-byte writes of the next cycle
  always_comb begin
    if (init_active) begin
      side_next_en   = 4'b1111;
      side_next_path = init_path;
    end else begin
      side_next_en   = beat_last ? {2'b00, {2{beat_write}}} : {{2{beat_write}}, 2'b00};
      side_next_path = beat_path;
    end
  end

  // Store write register
  logic        write_next;
  logic        write_en;
  logic        write_clk;
  logic [8:0]  cell_addr;
  logic [8:0]  side_addr;
  logic [3:0]  side_bytes;
  logic [63:0] side_word;
  logic [8:0]  low_addr;
  logic [8:0]  high_addr;
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [3:0]  low_bytes;
  logic [3:0]  high_bytes;

  assign write_next = init_active | beat_write;
  assign cell_addr  = {beat_path, beat_slot};
  assign side_addr  = init_active ? {2'b11, init_path} : {2'b11, beat_path};
  assign side_bytes = init_active ? 4'b1111 : 4'b0001 << beat_slot;
  assign side_word  = init_active ? 64'd0 : {8{beat_side}};

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_next),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= write_next;
    end
  end

  // First beat in u_es0 and u_es1, second beat in u_es2 and u_es3
  always_ff @(posedge write_clk) begin
    if (beat_last || init_active) begin
      low_addr   <= side_addr;
      low_data   <= side_word;
      low_bytes  <= side_bytes;
      high_addr  <= init_active ? side_addr : cell_addr;
      high_data  <= init_active ? 64'd0 : beat_data;
      high_bytes <= 4'b1111;
    end else begin
      low_addr   <= cell_addr;
      low_data   <= beat_data;
      low_bytes  <= 4'b1111;
      high_addr  <= side_addr;
      high_data  <= side_word;
      high_bytes <= side_bytes;
    end
  end

  // Byte j of a side word is bits 8j+7 to 8j
  function automatic logic [31:0] byte_mask(input logic [3:0] bytes);
    return {{8{bytes[3]}}, {8{bytes[2]}}, {8{bytes[1]}}, {8{bytes[0]}}};
  endfunction

  assign es_wr_en0   = write_en;
  assign es_wr_en1   = write_en;
  assign es_wr_en2   = write_en;
  assign es_wr_en3   = write_en;
  assign es_wr_addr0 = low_addr;
  assign es_wr_addr1 = low_addr;
  assign es_wr_addr2 = high_addr;
  assign es_wr_addr3 = high_addr;
  assign es_wr_data0 = low_data[63:32];
  assign es_wr_data1 = low_data[31:0];
  assign es_wr_data2 = high_data[63:32];
  assign es_wr_data3 = high_data[31:0];
  assign es_wr_mask0 = byte_mask(low_bytes);
  assign es_wr_mask1 = byte_mask(low_bytes);
  assign es_wr_mask2 = byte_mask(high_bytes);
  assign es_wr_mask3 = byte_mask(high_bytes);

endmodule
