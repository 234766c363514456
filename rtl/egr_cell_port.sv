// Egress cell port. A first beat is only held, and the second beat writes the
// whole cell in two cycles into cell slot write_count mod 4 of its path: the
// first beat's words with the side byte into the side word of the other two
// stores, then the second beat's words the other way round. A first beat that no
// second beat follows is never written. The 96 write counts are flops that step
// as the second half is announced, and after a fabric reset the port clears
// every side word before fi_ready rises.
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
  output logic [2:0]  wc_since,
  input  logic        take_valid,
  input  logic [6:0]  take_path,
  input  logic        take_stepped,

  output logic [3:0]  side_next_en,
  output logic [6:0]  side_next_path,

  output logic        init_done,
  input  logic        all_init_done,
  output logic        discard_inc
);

  localparam int PATHS = 96;

  // First beat, held until its second beat
  logic        accept;
  logic        accept_first;
  logic        accept_second;
  logic        first_held;
  logic [63:0] first_data;
  logic        first_clk;

  assign accept        = fi_valid & fi_ready;
  assign accept_first  = accept & ~fi_last;
  assign accept_second = accept & fi_last;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (accept_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= fi_data;
  end

  // A second beat with no first beat held is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else if (accept) begin
      first_held <= ~fi_last;
    end
  end

  // Second beat register. Only a second beat that completes a cell loads it,
  // because the cell before uses it through its second half in the next cycle
  // and a lone second beat can come right then. A completing second beat
  // needs its own first beat, so it comes two cycles later at the earliest.
  logic        cell_valid;
  logic        cell_load;
  logic [6:0]  cell_path;
  logic [7:0]  cell_side;
  logic [63:0] cell_data;
  logic        cell_clk;

  assign cell_load = accept_second & first_held;

  clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (cell_load),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= cell_load;
    end
  end

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_path <= 7'd0;
    end else begin
      cell_path <= fi_tag[22:16];
    end
  end

  // The side byte is tag bits 9:2 as they stand: justification, J1, J1 byte, AIS
  always_ff @(posedge cell_clk) begin
    cell_side <= fi_tag[9:2];
    cell_data <= fi_data;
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
  logic [1:0] cell_slot;
  logic       cell_keep;
  logic       first_half;
  logic       second_half;

  assign cell_keep  = ~(cell_path[6] & cell_path[5]);
  assign first_half = cell_valid & cell_keep;

  always_comb begin
    cell_slot = 2'd0;
    for (int p = 0; p < PATHS; p++) begin
      if (cell_path == 7'(p)) begin
        cell_slot = write_count[p][1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= first_half;
    end
  end

  // The count steps as the second half is announced, a cycle before it is
  // written, so the count that wc_count shows in a cycle is the slot of that
  // cycle's write. The generator's collision checks depend on this.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        write_count[p] <= 4'd0;
      end
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (second_half && cell_path == 7'(p)) begin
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

  // Cells written to each path since a visit last took its write count,
  // saturating at five. A visit leaves at most four unread cells, so the
  // generator's 4-bit difference is exact below five new cells, and five or
  // more are an overflow whatever the difference shows (16 new cells read as
  // none). A visit takes the count of the cycle before it fires, so the cell
  // that steps in that cycle or the next belongs to the next visit. The
  // generator sends the take a cycle after the fire, to keep it off the
  // fire's timing path, with take_stepped set if such a cell stepped, and a
  // cell that steps in the take cycle adds to it. Steps come two cycles apart
  // at the least, so the tally restarts at two at most.
  localparam logic [2:0] CELLS_MANY = 3'd5;

  logic [2:0] cells_since [PATHS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        cells_since[p] <= 3'd0;
      end
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        logic [2:0] tally;
        tally = (take_valid && take_path == 7'(p)) ? {2'd0, take_stepped} : cells_since[p];
        if (second_half && cell_path == 7'(p) && tally != CELLS_MANY) begin
          cells_since[p] <= tally + 3'd1;
        end else begin
          cells_since[p] <= tally;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_since <= 3'd0;
    end else begin
      wc_since <= 3'd0;
      for (int p = 0; p < PATHS; p++) begin
        if (wc_path == 7'(p)) begin
          wc_since <= cells_since[p];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_inc <= 1'b0;
    end else begin
      discard_inc <= cell_valid & ~cell_keep;
    end
  end

  // Side-byte writes of the next cycle
  always_comb begin
    if (init_active) begin
      side_next_en   = 4'b1111;
      side_next_path = init_path;
    end else begin
      side_next_en   = second_half ? 4'b0011 : {{2{first_half}}, 2'b00};
      side_next_path = cell_path;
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

  assign write_next = init_active | first_half | second_half;
  assign cell_addr  = {cell_path, cell_slot};
  assign side_addr  = init_active ? {2'b11, init_path} : {2'b11, cell_path};
  assign side_bytes = init_active ? 4'b1111 : 4'b0001 << cell_slot;
  assign side_word  = init_active ? 64'd0 : {8{cell_side}};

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

  // First half in u_es0 and u_es1, second half in u_es2 and u_es3
  always_ff @(posedge write_clk) begin
    if (second_half || init_active) begin
      low_addr   <= side_addr;
      low_data   <= side_word;
      low_bytes  <= side_bytes;
      high_addr  <= init_active ? side_addr : cell_addr;
      high_data  <= init_active ? 64'd0 : cell_data;
      high_bytes <= 4'b1111;
    end else begin
      low_addr   <= cell_addr;
      low_data   <= first_data;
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
