// Ingress pointer interpreter and cell tagger on the interpreter state SRAM.
// For every cell of a group block it reads the path's state word and builds the
// tag. In block 16 it also classifies the path's H1 and H2, steps the pointer
// state machine in one cycle and writes the word back three cycles after the
// read. The single SRAM port goes first to initialization, then to write-back,
// then to cell reads, and AHB window accesses take the cycles left over.
module ptr_interpreter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        group_start,
  input  logic [5:0]  group_block,
  input  logic [3:0]  group_index,
  input  logic        group_bank,
  input  logic        group_abort,
  input  logic [63:0] head_h1,
  input  logic [63:0] head_h2,
  output logic        group_busy,

  output logic        tag_valid,
  output logic        tag_bank,
  output logic [2:0]  tag_cell,
  output logic [15:0] tag_conn,
  output logic [7:0]  tag_info,

  output logic        pi_en,
  output logic        pi_we,
  output logic [7:0]  pi_addr,
  output logic [63:0] pi_wdata,
  output logic [63:0] pi_wmask,
  input  logic [63:0] pi_rdata,

  input  logic        ahb_req,
  input  logic        ahb_we,
  input  logic [7:0]  ahb_addr,
  input  logic [63:0] ahb_wdata,
  input  logic [63:0] ahb_wmask,
  output logic        ahb_ack,
  output logic [63:0] ahb_rdata,

  output logic        init_done
);

  localparam logic [1:0] NORM = 2'd0;
  localparam logic [1:0] AIS  = 2'd1;
  localparam logic [1:0] LOP  = 2'd2;

  localparam logic [1:0] JUST_NONE     = 2'd1;
  localparam logic [1:0] JUST_POSITIVE = 2'd2;
  localparam logic [1:0] JUST_NEGATIVE = 2'd3;

  localparam logic [9:0] LAST_OFFSET = 10'd782;

  // Egress path 127, so the cells of a path not yet set up are discarded
  localparam logic [15:0] DEFAULT_CONN_TAG = 16'h007F;

  // Bits 47:5 of the default word: state LOP and c16_just 1
  localparam logic [42:0] DEFAULT_FIELDS = {10'd0, LOP, 10'd0, 2'd0, 4'd0, 4'd0, 2'd0, 2'd0, JUST_NONE, 1'b0, 4'd0};

  // Pipeline write-back leaves conn_tag and the reserved bits alone
  localparam logic [63:0] PIPELINE_MASK = {16'h0000, {43{1'b1}}, 5'b00000};

  function automatic logic [2:0] ones5(input logic [4:0] bits);
    ones5 = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]} + {2'b00, bits[4]};
  endfunction

  // At least three of four bits agree with the pattern
  function automatic logic agrees3(input logic [3:0] value, input logic [3:0] pattern);
    logic [3:0] same;
    same = ~(value ^ pattern);
    agrees3 = (same[0] & same[1] & same[2]) | (same[0] & same[1] & same[3])
            | (same[0] & same[2] & same[3]) | (same[1] & same[2] & same[3]);
  endfunction

  // Initialization

  logic [7:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= 8'd0;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // Cell read sequence of one group block

  logic       seq_active;
  logic [2:0] seq_cell;
  logic [3:0] seq_group;
  logic [5:0] seq_block;
  logic       seq_bank;
  logic [6:0] seq_path;

  assign group_busy = seq_active;
  assign seq_path   = {1'b0, seq_group, seq_cell[1:0]} + (seq_cell[2] ? 7'd48 : 7'd0);

  // Pipeline stages: 0 read at the port, 1 macro access, 2 decide. A live
  // entry always belongs to the running sequence, so it takes the block and
  // bank from there.

  logic       stage0_valid;
  logic       stage0_write;
  logic [2:0] stage0_cell;
  logic [6:0] stage0_path;

  logic       stage1_valid;
  logic       stage1_live;
  logic       stage1_write;
  logic [2:0] stage1_cell;
  logic [6:0] stage1_path;

  logic       stage2_valid;
  logic       stage2_live;
  logic       stage2_write;
  logic [2:0] stage2_cell;
  logic [6:0] stage2_path;

  // Port arbitration

  logic port_init;
  logic port_ahb;
  logic ahb_read_wait;
  logic write_back_due;
  logic read_due;
  logic ahb_hazard;
  logic ahb_go;

  assign write_back_due = stage2_valid & stage2_write;
  assign read_due       = seq_active & init_done & ~write_back_due & ~group_abort;

  // An AHB write must not land between a pipeline read and its write-back,
  // or the write-back would undo it.
  assign ahb_hazard = (stage0_valid & stage0_write & ({1'b0, stage0_path} == ahb_addr))
                    | (stage1_valid & stage1_write & ({1'b0, stage1_path} == ahb_addr))
                    | (stage2_valid & stage2_write & ({1'b0, stage2_path} == ahb_addr));

  assign ahb_go = ahb_req & init_done & ~port_ahb & ~ahb_read_wait & ~ahb_ack
                & ~write_back_due & ~read_due & ~(ahb_we & ahb_hazard);

  // Pointer decision

  logic [7:0]  h1;
  logic [7:0]  h2;

  logic [9:0] ptr;
  logic [1:0] state;
  logic [9:0] cand;
  logic [1:0] cand_cnt;
  logic [3:0] inv_cnt;
  logic [3:0] ndf_cnt;
  logic [1:0] ais_cnt;
  logic [1:0] age;

  assign ptr      = pi_rdata[47:38];
  assign state    = pi_rdata[37:36];
  assign cand     = pi_rdata[35:26];
  assign cand_cnt = pi_rdata[25:24];
  assign inv_cnt  = pi_rdata[23:20];
  assign ndf_cnt  = pi_rdata[19:16];
  assign ais_cnt  = pi_rdata[15:14];
  assign age      = pi_rdata[13:12];

  logic [9:0] value;
  logic [9:0] difference;
  logic [2:0] i_inv;
  logic [2:0] d_inv;
  logic       ais_ind;
  logic       ndf_en;
  logic       ndf_norm;
  logic       valid;
  logic       norm_point;
  logic       inc_ind;
  logic       dec_ind;
  logic       new_point;
  logic       ndf_point;

  assign value      = {h1[1:0], h2};
  assign difference = value ^ ptr;
  assign i_inv      = ones5({difference[9], difference[7], difference[5], difference[3], difference[1]});
  assign d_inv      = ones5({difference[8], difference[6], difference[4], difference[2], difference[0]});
  assign ais_ind    = (h1 == 8'hFF) & (h2 == 8'hFF);
  assign ndf_en     = agrees3(h1[7:4], 4'b1001);
  assign ndf_norm   = agrees3(h1[7:4], 4'b0110);
  assign valid      = value <= LAST_OFFSET;
  assign norm_point = ndf_norm & valid & (value == ptr);
  assign inc_ind    = ndf_norm & (i_inv >= 3'd3) & (d_inv <= 3'd2);
  assign dec_ind    = ndf_norm & (d_inv >= 3'd3) & (i_inv <= 3'd2);
  assign new_point  = ndf_norm & valid & (value != ptr) & ~inc_ind & ~dec_ind;
  assign ndf_point  = ndf_en & valid;

  // Saturated steps
  logic [1:0] age_step;
  logic [1:0] ais_step;
  logic [3:0] inv_step;
  logic [3:0] ndf_step;
  logic [9:0] ptr_up;
  logic [9:0] ptr_down;

  assign age_step = (age == 2'd3) ? age : age + 2'd1;
  assign ais_step = (ais_cnt == 2'd3) ? ais_cnt : ais_cnt + 2'd1;
  assign inv_step = (inv_cnt >= 4'd8) ? inv_cnt : inv_cnt + 4'd1;
  assign ndf_step = (ndf_cnt >= 4'd8) ? ndf_cnt : ndf_cnt + 4'd1;
  assign ptr_up   = (ptr == LAST_OFFSET) ? 10'd0 : ptr + 10'd1;
  assign ptr_down = (ptr == 10'd0) ? LAST_OFFSET : ptr - 10'd1;

  // Candidate tracking
  logic       cand_match;
  logic [1:0] cand_track;
  logic       cand_reached;

  assign cand_match   = (value == cand) & (cand_cnt != 2'd0);
  assign cand_track   = cand_match ? ((cand_cnt == 2'd3) ? 2'd3 : cand_cnt + 2'd1) : 2'd1;
  assign cand_reached = cand_track == 2'd3;

  logic [9:0] next_ptr;
  logic [1:0] next_state;
  logic [9:0] next_cand;
  logic [1:0] next_cand_cnt;
  logic [3:0] next_inv_cnt;
  logic [3:0] next_ndf_cnt;
  logic [1:0] next_ais_cnt;
  logic [1:0] next_age;
  logic [1:0] next_just;

  always_comb begin
    next_ptr      = ptr;
    next_state    = state;
    next_cand     = cand;
    next_cand_cnt = cand_cnt;
    next_inv_cnt  = inv_cnt;
    next_ndf_cnt  = ndf_cnt;
    next_ais_cnt  = ais_cnt;
    next_age      = age;
    next_just     = JUST_NONE;

    if (state == NORM) begin
      if (ais_ind) begin
        next_ais_cnt  = ais_step;
        next_cand_cnt = 2'd0;
        next_inv_cnt  = 4'd0;
        next_ndf_cnt  = 4'd0;
        if (ais_step == 2'd3) begin
          next_state = AIS;
        end
      end else if (norm_point) begin
        next_cand_cnt = 2'd0;
        next_inv_cnt  = 4'd0;
        next_ndf_cnt  = 4'd0;
        next_ais_cnt  = 2'd0;
        next_age      = age_step;
      end else if (inc_ind && age == 2'd3) begin
        next_ptr      = ptr_up;
        next_age      = 2'd0;
        next_cand_cnt = 2'd0;
        next_inv_cnt  = 4'd0;
        next_ndf_cnt  = 4'd0;
        next_ais_cnt  = 2'd0;
        next_just     = JUST_POSITIVE;
      end else if (dec_ind && age == 2'd3) begin
        next_ptr      = ptr_down;
        next_age      = 2'd0;
        next_cand_cnt = 2'd0;
        next_inv_cnt  = 4'd0;
        next_ndf_cnt  = 4'd0;
        next_ais_cnt  = 2'd0;
        next_just     = JUST_NEGATIVE;
      end else if (ndf_point) begin
        next_ptr      = value;
        next_age      = 2'd0;
        next_ndf_cnt  = ndf_step;
        next_cand_cnt = 2'd0;
        next_inv_cnt  = 4'd0;
        next_ais_cnt  = 2'd0;
        if (ndf_step >= 4'd8) begin
          next_state = LOP;
        end
      end else if (new_point) begin
        next_cand     = value;
        next_cand_cnt = cand_track;
        if (cand_reached) begin
          next_ptr      = value;
          next_age      = 2'd0;
          next_cand_cnt = 2'd0;
          next_inv_cnt  = 4'd0;
          next_ndf_cnt  = 4'd0;
          next_ais_cnt  = 2'd0;
        end else begin
          next_inv_cnt = inv_step;
          next_ndf_cnt = 4'd0;
          next_ais_cnt = 2'd0;
          if (inv_step >= 4'd8) begin
            next_state = LOP;
          end
        end
      end else begin
        next_inv_cnt  = inv_step;
        next_cand_cnt = 2'd0;
        next_ndf_cnt  = 4'd0;
        next_ais_cnt  = 2'd0;
        if (inv_step >= 4'd8) begin
          next_state = LOP;
        end
      end
    end else begin
      // State code 3 is never written by the interpreter and is taken as LOP
      if (ais_ind) begin
        if (state == AIS) begin
          next_cand_cnt = 2'd0;
          next_inv_cnt  = 4'd0;
          next_ndf_cnt  = 4'd0;
          next_ais_cnt  = 2'd0;
        end else begin
          next_ais_cnt  = ais_step;
          next_cand_cnt = 2'd0;
          next_inv_cnt  = 4'd0;
          if (ais_step == 2'd3) begin
            next_state = AIS;
          end
        end
      end else if (ndf_point && state == AIS) begin
        next_state    = NORM;
        next_ptr      = value;
        next_age      = 2'd0;
        next_cand_cnt = 2'd0;
        next_inv_cnt  = 4'd0;
        next_ndf_cnt  = 4'd0;
        next_ais_cnt  = 2'd0;
      end else if (ndf_point || (valid && ndf_norm)) begin
        next_cand     = value;
        next_cand_cnt = cand_track;
        next_inv_cnt  = 4'd0;
        next_ais_cnt  = 2'd0;
        if (cand_reached) begin
          next_state    = NORM;
          next_ptr      = value;
          next_age      = 2'd0;
          next_cand_cnt = 2'd0;
          next_ndf_cnt  = 4'd0;
        end
      end else if (state == AIS) begin
        next_inv_cnt  = inv_step;
        next_cand_cnt = 2'd0;
        if (inv_step >= 4'd8) begin
          next_state = LOP;
        end
      end else begin
        next_cand_cnt = 2'd0;
        next_ais_cnt  = 2'd0;
      end
    end

    // Entering LOP or AIS from another state clears the counts
    if (next_state != state && next_state != NORM) begin
      next_cand_cnt = 2'd0;
      next_inv_cnt  = 4'd0;
      next_ndf_cnt  = 4'd0;
      next_ais_cnt  = 2'd0;
    end
  end

  // Cell 16 J1
  logic       c16_j1;
  logic [3:0] c16_j1_byte;

  always_comb begin
    c16_j1      = 1'b0;
    c16_j1_byte = 4'd0;
    if (next_state == NORM && next_ptr <= 10'd9 && !(next_just == JUST_POSITIVE && next_ptr == 10'd0)) begin
      c16_j1      = 1'b1;
      c16_j1_byte = next_ptr[3:0] + 4'd6;
    end else if (next_state == NORM && next_just == JUST_NEGATIVE && ptr == 10'd0) begin
      c16_j1      = 1'b1;
      c16_j1_byte = 4'd5;
    end else if (state == NORM && ptr >= 10'd778) begin
      c16_j1      = 1'b1;
      c16_j1_byte = ptr[3:0] - 4'd10;
    end
  end

  // J1 of cells other than 16 from the stored pointer: position P - 522 in
  // the window of the last frame, else 262 + P in this frame's window
  logic [9:0] j1_position;
  logic       j1_here;

  assign j1_position = (ptr >= 10'd522) ? ptr - 10'd522 : ptr + 10'd262;
  assign j1_here     = (state == NORM) & (j1_position[9:4] == seq_block);

  logic       stage2_block16;
  logic [7:0] decided_info;
  logic [7:0] plain_info;

  assign stage2_block16 = seq_block == 6'd16;
  assign decided_info   = {next_just, c16_j1, c16_j1_byte, next_state != NORM};
  assign plain_info     = {2'b00, j1_here, j1_here ? j1_position[3:0] : 4'd0, state != NORM};

  // Sequence

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_cell   <= 3'd0;
      seq_group  <= 4'd0;
      seq_block  <= 6'd0;
      seq_bank   <= 1'b0;
    end else begin
      if (read_due) begin
        seq_cell <= seq_cell + 3'd1;
        if (seq_cell == 3'd7) begin
          seq_active <= 1'b0;
        end
      end
      if (group_abort) begin
        seq_active <= 1'b0;
      end
      // A start that meets an abort belongs to the dropped group
      if (group_start && !group_abort) begin
        seq_active <= 1'b1;
        seq_cell   <= 3'd0;
        seq_group  <= group_index;
        seq_block  <= group_block;
        seq_bank   <= group_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_write <= 1'b0;
      stage0_cell  <= 3'd0;
      stage0_path  <= 7'd0;
      stage1_valid <= 1'b0;
      stage1_live  <= 1'b0;
      stage1_write <= 1'b0;
      stage1_cell  <= 3'd0;
      stage1_path  <= 7'd0;
      h1           <= 8'd0;
      h2           <= 8'd0;
      stage2_valid <= 1'b0;
      stage2_live  <= 1'b0;
      stage2_write <= 1'b0;
      stage2_cell  <= 3'd0;
      stage2_path  <= 7'd0;
    end else begin
      stage0_valid <= read_due;
      stage0_write <= seq_block == 6'd16;
      stage0_cell  <= seq_cell;
      stage0_path  <= seq_path;

      stage1_valid <= stage0_valid;
      stage1_live  <= stage0_valid & ~group_abort;
      stage1_write <= stage0_write;
      stage1_cell  <= stage0_cell;
      stage1_path  <= stage0_path;

      h1           <= head_h1[63 - 8 * stage1_cell -: 8];
      h2           <= head_h2[63 - 8 * stage1_cell -: 8];
      stage2_valid <= stage1_valid;
      stage2_live  <= stage1_live & ~group_abort;
      stage2_write <= stage1_write;
      stage2_cell  <= stage1_cell;
      stage2_path  <= stage1_path;
    end
  end

  // Tags

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= stage2_valid & stage2_live & ~group_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      tag_bank <= seq_bank;
      tag_cell <= stage2_cell;
      tag_conn <= pi_rdata[63:48];
      tag_info <= stage2_block16 ? decided_info : plain_info;
    end
  end

  // SRAM port

  logic [42:0] port_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_en     <= 1'b0;
      pi_we     <= 1'b0;
      pi_addr   <= 8'd0;
      port_init <= 1'b0;
      port_ahb  <= 1'b0;
    end else begin
      pi_en     <= ~init_done | write_back_due | read_due | ahb_go;
      pi_we     <= ~init_done | write_back_due | (ahb_go & ahb_we);
      port_init <= ~init_done;
      port_ahb  <= ahb_go;
      if (!init_done) begin
        pi_addr <= init_address;
      end else if (write_back_due) begin
        pi_addr <= {1'b0, stage2_path};
      end else if (read_due) begin
        pi_addr <= {1'b0, seq_path};
      end else if (ahb_go) begin
        pi_addr <= ahb_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done) begin
      port_fields <= DEFAULT_FIELDS;
    end else if (write_back_due) begin
      port_fields <= {next_ptr, next_state, next_cand, next_cand_cnt, next_inv_cnt, next_ndf_cnt,
                      next_ais_cnt, next_age, next_just, c16_j1, c16_j1_byte};
    end
  end

  // AHB data and mask are held by the requester until the ack. The pipeline
  // mask leaves conn_tag alone, so only initialization writes its default.
  assign pi_wdata = port_ahb ? ahb_wdata : {DEFAULT_CONN_TAG, port_fields, 5'b00000};
  assign pi_wmask = port_ahb ? ahb_wmask : (port_init ? {64{1'b1}} : PIPELINE_MASK);

  // AHB answer: a write is acked after its port cycle, a read when its data
  // sits in the capture register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_read_wait <= 1'b0;
      ahb_ack       <= 1'b0;
    end else begin
      ahb_read_wait <= port_ahb & ~pi_we;
      ahb_ack       <= (port_ahb & pi_we) | ahb_read_wait;
    end
  end

  assign ahb_rdata = pi_rdata;

endmodule
