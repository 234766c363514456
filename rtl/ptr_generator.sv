// Egress pointer generator. For each output block that the line reader will
// need next, it visits the 96 paths in group order, one every two cycles. A
// visit reads the path's word of u_pg_state, its stored cells and side word,
// has a lane align the path block, and writes the new read position, pointer
// and flags back. In block 16 it also makes the path's H1 and H2, justifying
// on the lowest fill seen over the frame and sending NDF when J1 turns up at a
// new place.
module ptr_generator #(
  parameter int ALIGN_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         all_init_done,
  input  logic         scan_en,

  input  logic [1:0]   rd_gray,
  input  logic [5:0]   hdr_need,

  output logic         pg_en,
  output logic         pg_we,
  output logic [7:0]   pg_addr,
  output logic [31:0]  pg_wdata,
  output logic [31:0]  pg_wmask,
  input  logic [31:0]  pg_rdata,

  output logic         es_rd_en0,
  output logic         es_rd_en1,
  output logic         es_rd_en2,
  output logic         es_rd_en3,
  output logic [8:0]   es_rd_addr0,
  output logic [8:0]   es_rd_addr1,
  output logic [8:0]   es_rd_addr2,
  output logic [8:0]   es_rd_addr3,
  input  logic [31:0]  es_rd_data0,
  input  logic [31:0]  es_rd_data1,
  input  logic [31:0]  es_rd_data2,
  input  logic [31:0]  es_rd_data3,

  output logic [6:0]   wc_path,
  input  logic [3:0]   wc_count,
  input  logic [2:0]   wc_since,
  output logic         take_valid,
  output logic [6:0]   take_path,
  output logic         take_stepped,
  input  logic [3:0]   side_next_en,
  input  logic [6:0]   side_next_path,

  input  logic         ahb_req,
  input  logic         ahb_we,
  input  logic [7:0]   ahb_addr,
  input  logic [31:0]  ahb_wdata,
  input  logic [31:0]  ahb_wmask,
  output logic         ahb_ack,
  output logic [31:0]  ahb_rdata,

  output logic         init_done,
  output logic         underflow_inc,
  output logic         overflow_inc,
  output logic         side_wait_inc,

  output logic         pb_valid,
  output logic [127:0] pb_data,
  output logic [15:0]  pb_mask,
  output logic [3:0]   pb_group,
  output logic [2:0]   pb_index,
  output logic         pb_block16,
  output logic [7:0]   pb_h1,
  output logic [7:0]   pb_h2,
  output logic         pb_slot,
  output logic         pb_last,
  output logic         pb_skip
);

  localparam int LANE_BITS = (ALIGN_LANES > 2) ? 2 : 1;

  // Write-back covers bits 30 to 0, the spare bit included
  localparam logic [31:0] WRITE_BACK_MASK = 32'h7FFF_FFFF;

  localparam logic [31:0] DEFAULT_STATE = 32'h0000_003F;

  localparam logic [9:0] LAST_POINTER = 10'd782;

  // Justification band for the lowest fill of a frame. Where every visit of
  // a frame comes just after its cell has landed, the lowest reading is the
  // high one, and a cell that lands late then reads 16 less, so the lowest
  // reading must stay at 18 + 16 = 34 or more. It must also stay at 46 or
  // less, so that the highest reading, up to 18 above, fits in four cells.
  // The thresholds leave two positions for the drift while a justification
  // waits for age.
  localparam logic [5:0] LOW_FILL_START = 6'd63;
  localparam logic [5:0] JUSTIFY_BELOW  = 6'd36;
  localparam logic [5:0] JUSTIFY_ABOVE  = 6'd44;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_RUN,
    STEP_REST
  } step_t;

  // Store ports as arrays
  logic [3:0][31:0] store_data;
  logic [3:0]       store_en;
  logic [3:0][8:0]  store_addr;

  assign store_data[0] = es_rd_data0;
  assign store_data[1] = es_rd_data1;
  assign store_data[2] = es_rd_data2;
  assign store_data[3] = es_rd_data3;

  assign es_rd_en0   = store_en[0];
  assign es_rd_en1   = store_en[1];
  assign es_rd_en2   = store_en[2];
  assign es_rd_en3   = store_en[3];
  assign es_rd_addr0 = store_addr[0];
  assign es_rd_addr1 = store_addr[1];
  assign es_rd_addr2 = store_addr[2];
  assign es_rd_addr3 = store_addr[3];

  // State SRAM initialization

  logic [7:0] init_address;
  logic       init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= 8'd0;
      init_active  <= 1'b1;
      init_done    <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // Block sequencing against the line reader

  logic [1:0] reader_gray;
  logic [1:0] reader_count;

  for (genvar i = 0; i < 2; i++) begin : g_reader_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rd_gray[i]),
      .q     (reader_gray[i])
    );
  end

  // One stage more than the hold's synchronizer, so a count that a line
  // reset clears arrives no earlier than the hold. It reads zero in hold.
  logic [1:0] reader_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_seen <= 2'b00;
    end else if (hold) begin
      reader_seen <= 2'b00;
    end else begin
      reader_seen <= reader_gray;
    end
  end

  assign reader_count = {reader_seen[1], reader_seen[1] ^ reader_seen[0]};

  step_t      step_state;
  logic [1:0] issued_count;
  logic [1:0] reader_lead;
  logic       pipeline_empty;
  logic       ahb_grant;
  logic       block_start;
  logic       skip_now;

  logic [5:0] block_number;
  logic       block_slot;
  logic       block16;
  logic       block_late;
  logic [9:0] block_base_late;
  logic [9:0] block_base_early;
  logic       block_live;

  logic [3:0] visit_group;
  logic [2:0] visit_index;
  logic       visits_left;
  logic       first_issue;
  logic       issue;
  logic [6:0] issue_path;

  assign reader_lead = reader_count - issued_count;

  assign block_start = (step_state == STEP_IDLE) && !hold && all_init_done && pipeline_empty
                     && !ahb_grant && (reader_lead == 2'd0);
  assign skip_now    = (step_state == STEP_IDLE) && !hold && all_init_done && pipeline_empty
                     && !ahb_grant && ((reader_lead == 2'd1) || (reader_lead == 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_state   <= STEP_IDLE;
      issued_count <= 2'd0;
      block_live   <= 1'b0;
      first_issue  <= 1'b0;
      visits_left  <= 1'b0;
      visit_group  <= 4'd0;
      visit_index  <= 3'd0;
      pb_skip      <= 1'b0;
    end else begin
      pb_skip <= 1'b0;
      if (hold) begin
        step_state   <= STEP_IDLE;
        issued_count <= 2'd0;
        block_live   <= 1'b0;
        first_issue  <= 1'b0;
        visits_left  <= 1'b0;
      end else begin
        case (step_state)
          STEP_IDLE: begin
            if (block_start) begin
              step_state   <= STEP_RUN;
              issued_count <= issued_count + 2'd1;
              block_live   <= 1'b1;
              first_issue  <= 1'b1;
              visits_left  <= 1'b1;
              visit_group  <= 4'd0;
              visit_index  <= 3'd0;
            end else if (skip_now) begin
              step_state   <= STEP_REST;
              issued_count <= issued_count + 2'd1;
              pb_skip      <= 1'b1;
            end
          end
          STEP_RUN: begin
            if (issue) begin
              first_issue <= 1'b0;
              visit_index <= visit_index + 3'd1;
              if (visit_index == 3'd7) begin
                visit_group <= visit_group + 4'd1;
                if (visit_group == 4'd11) begin
                  visits_left <= 1'b0;
                  step_state  <= STEP_IDLE;
                end
              end
            end
          end
          default: begin
            // One idle cycle between skip commands
            step_state <= STEP_IDLE;
          end
        endcase
      end
    end
  end

  // The reader names a block in hdr_need at each block start. Until it has
  // started one since this side's reset or hold, hdr_need may predate them,
  // so block 0 is taken instead. The reader's count leaves zero with its
  // first start, and blocks start only after initialization, by which time
  // a count that a fabric reset left has been cleared.
  logic       need_named;
  logic       need_now;
  logic [5:0] need_number;

  assign need_now    = need_named || (reader_count != 2'd0);
  assign need_number = need_now ? hdr_need : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_named <= 1'b0;
    end else if (hold) begin
      need_named <= 1'b0;
    end else if (block_start || skip_now) begin
      need_named <= need_now;
    end
  end

  // Block parameters, sampled from the held header once the counts are level
  always_ff @(posedge clk) begin
    if (block_start) begin
      block_number     <= need_number;
      block_slot       <= issued_count[0];
      block16          <= (need_number == 6'd16);
      block_late       <= (need_number > 6'd16);
      block_base_late  <= {need_number, 4'd0} - 10'd262;
      block_base_early <= {need_number, 4'd0} + 10'd522;
    end else if (skip_now) begin
      block_slot <= issued_count[0];
    end
  end

  assign issue_path = {1'b0, visit_group, visit_index[1:0]} + (visit_index[2] ? 7'd48 : 7'd0);

  // Pipeline stages

  // Issued, waiting for its state (cycle 1)
  logic                 pending_valid;
  logic [3:0]           pending_group;
  logic [2:0]           pending_index;
  logic [6:0]           pending_path;
  logic [LANE_BITS-1:0] pending_lane;

  // Read stage (cycle 2, and more while it waits)
  logic                 fetch_valid;
  logic                 fetch_first;
  logic [3:0]           fetch_group;
  logic [2:0]           fetch_index;
  logic [6:0]           fetch_path;
  logic [LANE_BITS-1:0] fetch_lane;
  logic [31:0]          fetch_state_held;
  logic [3:0]           fetch_count_track;
  logic                 fetch_fire;
  logic                 fetch_wait;
  logic                 fetch_enter;

  // Second read (cycle 3)
  logic                 carry_valid;
  logic [3:0]           carry_group;
  logic [2:0]           carry_index;
  logic [6:0]           carry_path;
  logic [LANE_BITS-1:0] carry_lane;
  logic [3:0]           carry_read_en;
  logic [3:0][1:0]      carry_read_slot;

  // Visit facts carried from the read stage
  logic [3:0]           carry_count;
  logic [3:0]           carry_offset;
  logic [2:0]           carry_cells;
  logic                 carry_read;
  logic                 carry_repeat;
  logic                 carry_run;
  logic                 carry_overflow;
  logic [1:0]           carry_side_store;
  logic [5:0]           carry_from_second;
  logic                 carry_force_ais;
  logic                 carry_spare;
  logic [9:0]           carry_pointer;
  logic [1:0]           carry_age;
  logic                 carry_aligned;
  logic                 carry_ndf;
  logic                 carry_ais;
  logic                 carry_idle;
  logic [5:0]           carry_low_fill;

  // Side bytes and control (cycle 4)
  logic                 align_valid;
  logic [3:0]           align_group;
  logic [2:0]           align_index;
  logic [6:0]           align_path;
  logic [LANE_BITS-1:0] align_lane;
  logic [3:0]           align_count;
  logic [3:0]           align_offset;
  logic                 align_read;
  logic                 align_repeat;
  logic                 align_run;
  logic                 align_overflow;
  logic [1:0]           align_side_store;
  logic [5:0]           align_from_second;
  logic                 align_force_ais;
  logic                 align_spare;
  logic [9:0]           align_pointer;
  logic [1:0]           align_age;
  logic                 align_aligned;
  logic                 align_ndf;
  logic                 align_ais;
  logic                 align_positive_ready;
  logic                 align_negative_ready;
  logic [5:0]           align_low_fill;
  logic [9:0]           align_pointer_up;
  logic [9:0]           align_pointer_down;
  logic                 align_early_found;
  logic [3:0]           align_early_byte;
  logic [2:0]           align_late_found;
  logic [2:0][3:0]      align_late_byte;

  // Write-back and lane data (cycle 5)
  logic                 write_valid;
  logic [3:0]           write_group;
  logic [2:0]           write_index;
  logic [6:0]           write_path;
  logic [LANE_BITS-1:0] write_lane;
  logic                 write_load;
  logic [5:0]           write_from_second;
  logic [1:0]           write_first_word;
  logic                 write_spare;
  logic [9:0]           write_pointer;
  logic [1:0]           write_age;
  logic [3:0]           write_count;
  logic [3:0]           write_offset;
  logic                 write_run;
  logic                 write_aligned;
  logic                 write_ndf;
  logic                 write_ais;
  logic [5:0]           write_low_fill;
  logic                 write_j1_found;
  logic [3:0]           write_j1_byte;
  logic                 write_late_found;
  logic [3:0]           write_late_byte;
  logic                 write_early_found;
  logic [3:0]           write_early_byte;
  logic                 write_justified_up;
  logic                 write_justified_down;
  logic                 write_path_ais;
  logic [7:0]           write_h1;
  logic [7:0]           write_h2;

  // Merge onto the bus (cycle 6)
  logic                 merge_valid;
  logic [3:0]           merge_group;
  logic [2:0]           merge_index;
  logic [LANE_BITS-1:0] merge_lane;
  logic                 merge_path_ais;
  logic [7:0]           merge_h1;
  logic [7:0]           merge_h2;

  assign pipeline_empty = !(pending_valid || fetch_valid || carry_valid || align_valid
                            || write_valid || merge_valid || pb_valid);

  // The next path is read as soon as this one reaches the read stage. In
  // block 16 a group ends with two idle cycles, so that the transposer can
  // write the group's H1 and H2 words behind its 16 column words.
  // The rest is counted from the cycle in which the group's last path leaves
  // the read stage. A collision wait of that path would otherwise put the
  // next group's second state read on the path's write-back and leave one
  // idle cycle instead of two.
  logic       group_rest;
  logic [1:0] rest_wait;
  logic       rest_done;

  assign rest_done   = rest_wait[1];
  assign issue       = (step_state == STEP_RUN) && !hold && visits_left
                     && (first_issue || (fetch_first && !group_rest) || rest_done);
  assign fetch_enter = pending_valid && !fetch_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_rest <= 1'b0;
      rest_wait  <= 2'd0;
    end else if (hold) begin
      group_rest <= 1'b0;
      rest_wait  <= 2'd0;
    end else begin
      if (issue) begin
        group_rest <= block16 && (visit_index == 3'd7);
      end
      rest_wait <= {rest_wait[0], fetch_fire && group_rest && (fetch_index == 3'd7)};
    end
  end

  // Lanes take the paths in turn
  logic [LANE_BITS-1:0] next_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (issue) begin
      if (32'(next_lane) == ALIGN_LANES - 1) begin
        next_lane <= '0;
      end else begin
        next_lane <= next_lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      fetch_valid   <= 1'b0;
      fetch_first   <= 1'b0;
      carry_valid   <= 1'b0;
      align_valid   <= 1'b0;
      write_valid   <= 1'b0;
      merge_valid   <= 1'b0;
    end else begin
      if (issue) begin
        pending_valid <= 1'b1;
      end else if (fetch_enter) begin
        pending_valid <= 1'b0;
      end
      if (fetch_enter) begin
        fetch_valid <= 1'b1;
      end else if (fetch_fire) begin
        fetch_valid <= 1'b0;
      end
      fetch_first   <= fetch_enter;
      carry_valid   <= fetch_fire;
      align_valid   <= carry_valid;
      write_valid   <= align_valid;
      merge_valid   <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_group <= visit_group;
      pending_index <= visit_index;
      pending_path  <= issue_path;
      pending_lane  <= next_lane;
    end
    if (fetch_enter) begin
      fetch_group <= pending_group;
      fetch_index <= pending_index;
      fetch_path  <= pending_path;
      fetch_lane  <= pending_lane;
    end
  end

  // Write count of the path heading for the read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_path <= 7'd0;
    end else if (issue) begin
      wc_path <= issue_path;
    end
  end

  // Read stage

  logic [31:0] fetch_state;
  logic [3:0]  fetch_write_count;

  // A path that waits takes the tracked count, which includes a cell that
  // completed during the wait. A held count would miss the fifth cell of an
  // overflow and read its slot as the oldest cell.
  assign fetch_state       = fetch_first ? pg_rdata : fetch_state_held;
  assign fetch_write_count = fetch_first ? wc_count : fetch_count_track;

  always_ff @(posedge clk) begin
    if (fetch_first) begin
      fetch_state_held <= pg_rdata;
    end
  end

  // State fields
  logic       state_force_ais;
  logic       state_spare;
  logic [9:0] state_pointer;
  logic [1:0] state_age;
  logic [3:0] state_count;
  logic [3:0] state_offset;
  logic       state_run;
  logic       state_aligned;
  logic       state_ndf;
  logic       state_ais;
  logic [5:0] state_low_fill;

  assign state_force_ais = fetch_state[31];
  assign state_spare     = fetch_state[30];
  assign state_pointer   = fetch_state[29:20];
  assign state_age       = fetch_state[19:18];
  assign state_count     = fetch_state[17:14];
  assign state_offset    = fetch_state[13:10];
  assign state_run       = fetch_state[9];
  assign state_aligned   = fetch_state[8];
  assign state_ndf       = fetch_state[7];
  assign state_ais       = fetch_state[6];
  assign state_low_fill  = fetch_state[5:0];

  // Fill in cells, recentred on overflow
  logic [3:0] stored_cells;
  logic       many_cells;
  logic       overflow;
  logic [3:0] read_count;
  logic [3:0] read_offset;
  logic [2:0] cells;
  logic       run_next;
  logic       underflow;
  logic       read_now;

  logic centre;
  assign stored_cells = fetch_write_count - state_count;
  assign overflow     = many_cells || (stored_cells > 4'd4);
  assign centre       = overflow || (!state_run && stored_cells >= 4'd3);
  assign read_count   = centre ? fetch_write_count - 4'd3 : state_count;
  assign read_offset  = centre ? 4'd8 : state_offset;
  assign cells        = centre ? 3'd3 : stored_cells[2:0];
  assign run_next     = state_run || (cells >= 3'd3);

  // Fewer than 18 stored positions
  assign underflow = run_next && ((cells < 3'd2) || ((cells == 3'd2) && (read_offset == 4'd15)));
  assign read_now  = run_next && !underflow;

  // Read plan, with one word of every cell in each store SRAM
  logic [1:0]      first_word;
  logic [2:0]      last_word;
  logic            offset_last;
  logic [1:0]      side_store;
  logic [3:0]      need_first;
  logic [3:0]      need_second;
  logic [3:0]      need_both;
  logic [3:0]      read_a_en;
  logic [3:0][1:0] read_a_cell;
  logic [3:0]      read_b_en;
  logic [3:0][1:0] read_b_cell;
  logic [3:0][1:0] read_a_slot;
  logic [3:0][1:0] read_b_slot;
  logic [5:0]      from_second;

  assign first_word  = read_offset[3:2];
  assign last_word   = 3'({1'b0, read_offset} + 5'd1 >> 2);
  assign offset_last = (read_offset == 4'd15);

  // The side word is read in the first cycle so that the write-back can go
  // out in cycle 5. The SRAM two words past the read offset never needs two
  // data words, so its data read moves to the second cycle.
  assign side_store  = first_word + 2'd2;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      need_first[i]  = (2'(i) >= first_word);
      need_second[i] = (3'(i) <= last_word);
      need_both[i]   = need_first[i] && need_second[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (underflow) begin
        // Repeat the last cell read, whole, in the first cycle
        read_a_en[i]   = 1'b1;
        read_a_cell[i] = 2'd3;
        read_b_en[i]   = 1'b0;
        read_b_cell[i] = 2'd0;
      end else if (2'(i) == side_store) begin
        read_a_en[i]   = 1'b0;
        read_a_cell[i] = 2'd0;
        read_b_en[i]   = read_now;
        read_b_cell[i] = need_first[i] ? 2'd0 : 2'd1;
      end else begin
        read_a_en[i]   = read_now && (need_first[i] || need_second[i] || ((i == 0) && offset_last));
        read_a_cell[i] = need_first[i] ? 2'd0 : (((i == 0) && offset_last) ? 2'd2 : 2'd1);
        read_b_en[i]   = read_now && (need_both[i] || ((i == 0) && offset_last));
        read_b_cell[i] = 2'd1;
      end
      read_a_slot[i] = read_count[1:0] + read_a_cell[i];
      read_b_slot[i] = read_count[1:0] + read_b_cell[i];
    end
  end

  // Window word m comes from the second read when that read fetched it
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      logic [3:0] word;
      logic [1:0] store;
      word  = {2'd0, first_word} + 4'(m);
      store = word[1:0];
      if (word[3:2] == 2'd0) begin
        from_second[m] = (store == side_store);
      end else if (word[3:2] == 2'd1) begin
        from_second[m] = need_both[store] || ((store == 2'd0) && offset_last) || (store == side_store);
      end else begin
        from_second[m] = 1'b0;
      end
    end
  end

  // Side-byte writes to this path, announced a cycle ahead
  logic [3:0] announce_heading;
  logic [3:0] announce_resting;
  logic [3:0] writes_now;
  logic [3:0] writes_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_heading <= 4'd0;
      announce_resting <= 4'd0;
    end else begin
      announce_heading <= (side_next_path == wc_path) ? side_next_en : 4'd0;
      announce_resting <= (side_next_path == fetch_path) ? side_next_en : 4'd0;
    end
  end

  assign writes_now  = fetch_first ? announce_heading : announce_resting;
  assign writes_next = (side_next_path == fetch_path) ? side_next_en : 4'd0;

  // Slot written in this cycle and the next. The cell port steps a count as
  // it announces the second beat, so the count of the cycle before, which
  // wc_count shows, is the slot that a write in this cycle uses.
  logic [3:0] count_now;
  logic [3:0] count_next;
  logic [3:0] data_now;
  logic [3:0] data_next;

  assign count_now  = fetch_first ? wc_count : fetch_count_track;
  assign count_next = count_now + {3'd0, |writes_now[1:0]};

  // A side write to u_es2 and u_es3 comes with the first data beat into u_es0 and u_es1
  assign data_now  = (|writes_now[3:2])  ? 4'b0011 : ((|writes_now[1:0])  ? 4'b1100 : 4'b0000);
  assign data_next = (|writes_next[3:2]) ? 4'b0011 : ((|writes_next[1:0]) ? 4'b1100 : 4'b0000);

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      fetch_count_track <= count_next;
    end
  end

  // Cells since the last take, tracked as the write count. The cell port
  // keeps the tally, and a visit with five or more new cells is an overflow,
  // because the 4-bit difference reads 16 new cells as none.
  localparam logic [2:0] CELLS_MANY = 3'd5;

  logic [2:0] fetch_since;
  logic [2:0] since_next;
  logic [2:0] fetch_since_track;

  assign fetch_since = fetch_first ? wc_since : fetch_since_track;
  assign many_cells  = fetch_since == CELLS_MANY;
  assign since_next  = many_cells ? CELLS_MANY : fetch_since + {2'd0, |writes_now[1:0]};

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      fetch_since_track <= since_next;
    end
  end

  // Take of the count, sent a cycle after the fire. A cell that stepped in
  // the fire cycle or the one before is not in the count taken, so it
  // restarts the tally.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid   <= 1'b0;
      take_path    <= 7'd0;
      take_stepped <= 1'b0;
    end else begin
      take_valid   <= fetch_fire;
      take_path    <= fetch_path;
      take_stepped <= (|writes_now[1:0]) || (|writes_next[1:0]);
    end
  end

  // Collisions on port B: wait one cycle and try again. Data words are
  // checked as well as the side word, because a cell that lands in a full
  // store overwrites the oldest slot, which may be the one being read.
  logic side_clash;
  logic data_clash;

  always_comb begin
    side_clash = read_now && writes_now[side_store];
    data_clash = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (read_a_en[i] && data_now[i] && (read_a_slot[i] == count_now[1:0])) begin
        data_clash = 1'b1;
      end
      if (read_b_en[i] && data_next[i] && (read_b_slot[i] == count_next[1:0])) begin
        data_clash = 1'b1;
      end
    end
  end

  assign fetch_wait = fetch_valid && (side_clash || data_clash);
  assign fetch_fire = fetch_valid && !fetch_wait;

  // Store read port

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (carry_valid) begin
        store_en[i]   = carry_read_en[i];
        store_addr[i] = {carry_path, carry_read_slot[i]};
      end else if (read_now && (2'(i) == side_store)) begin
        store_en[i]   = fetch_fire;
        store_addr[i] = {2'b11, fetch_path};
      end else begin
        store_en[i]   = fetch_fire && read_a_en[i];
        store_addr[i] = {fetch_path, read_a_slot[i]};
      end
    end
  end

  // Second read cycle and pointer candidates. The stage loads in every read
  // cycle, a waiting one too, and only carry_valid follows the fire, because
  // nothing reads these registers outside the cycle after a fire. The fire
  // is the read stage's latest signal, and the ECO revision lengthens it.

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      carry_group       <= fetch_group;
      carry_index       <= fetch_index;
      carry_path        <= fetch_path;
      carry_lane        <= fetch_lane;
      carry_read_en     <= read_b_en;
      carry_read_slot   <= read_b_slot;
      carry_count       <= read_count;
      carry_offset      <= read_offset;
      carry_cells       <= cells;
      carry_read        <= read_now;
      carry_repeat      <= underflow;
      carry_run         <= run_next;
      carry_overflow    <= overflow;
      carry_side_store  <= side_store;
      carry_from_second <= underflow ? 6'd0 : from_second;
      carry_force_ais   <= state_force_ais;
      carry_spare       <= state_spare;
      carry_pointer     <= state_pointer;
      carry_age         <= state_age;
      carry_aligned     <= state_aligned;
      carry_ndf         <= state_ndf;
      carry_ais         <= state_ais;
      carry_idle        <= !state_run;
      carry_low_fill    <= state_low_fill;
    end
  end

  // Fill in stored positions, -15 to 64, and the lowest of the frame. A
  // restart or an overflow drops the readings taken before it, and block 16
  // judges the frame and starts the next one.
  logic signed [7:0] fill;
  logic [5:0]        fill_limited;
  logic [5:0]        low_fill_before;
  logic [5:0]        lowest_fill;
  logic [5:0]        low_fill_next;
  logic              justify_ready;

  assign fill = {1'b0, carry_cells, 4'd0} - {4'd0, carry_offset};

  always_comb begin
    if (fill[7]) begin
      fill_limited = 6'd0;
    end else if (fill[6]) begin
      fill_limited = 6'd63;
    end else begin
      fill_limited = fill[5:0];
    end
  end

  assign low_fill_before = (carry_idle || carry_overflow) ? LOW_FILL_START : carry_low_fill;
  assign lowest_fill     = (fill_limited < low_fill_before) ? fill_limited : low_fill_before;
  assign low_fill_next   = (block16 || carry_idle || carry_overflow) ? LOW_FILL_START : lowest_fill;
  assign justify_ready   = block16 && !carry_ndf && (carry_age == 2'd3);

  // Pointer after a justification, and where J1 belongs for each candidate
  logic [9:0]       pointer_up;
  logic [9:0]       pointer_down;
  logic [9:0]       early_position;
  logic [2:0][9:0]  late_candidate;
  logic [2:0][10:0] late_position;
  logic [2:0]       late_found;
  logic [2:0][3:0]  late_byte;

  assign pointer_up     = (carry_pointer == LAST_POINTER) ? 10'd0 : carry_pointer + 10'd1;
  assign pointer_down   = (carry_pointer == 10'd0) ? LAST_POINTER : carry_pointer - 10'd1;
  assign early_position = carry_pointer - 10'd522;

  assign late_candidate[0] = carry_pointer;
  assign late_candidate[1] = pointer_up;
  assign late_candidate[2] = pointer_down;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      late_position[c] = {1'b0, late_candidate[c]} + 11'd262;
      late_found[c]    = (late_position[c][10:4] == {1'b0, block_number});
      late_byte[c]     = late_position[c][3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (carry_valid) begin
      align_group          <= carry_group;
      align_index          <= carry_index;
      align_path           <= carry_path;
      align_lane           <= carry_lane;
      align_count          <= carry_count;
      align_offset         <= carry_offset;
      align_read           <= carry_read;
      align_repeat         <= carry_repeat;
      align_run            <= carry_run;
      align_overflow       <= carry_overflow;
      align_side_store     <= carry_side_store;
      align_from_second    <= carry_from_second;
      align_force_ais      <= carry_force_ais;
      align_spare          <= carry_spare;
      align_pointer        <= carry_pointer;
      align_age            <= carry_age;
      align_aligned        <= carry_aligned;
      align_ndf            <= carry_ndf;
      align_ais            <= carry_ais;
      align_positive_ready <= justify_ready && (lowest_fill < JUSTIFY_BELOW);
      align_negative_ready <= justify_ready && (lowest_fill > JUSTIFY_ABOVE);
      align_low_fill       <= low_fill_next;
      align_pointer_up     <= pointer_up;
      align_pointer_down   <= pointer_down;
      align_early_found    <= (carry_pointer >= 10'd522) && (early_position[9:4] == block_number);
      align_early_byte     <= early_position[3:0];
      align_late_found     <= late_found;
      align_late_byte      <= late_byte;
    end
  end

  // Side bytes, path AIS, justification and lane control (cycle 4)

  logic [31:0]     side_word;
  logic [3:0][7:0] side_byte;

  assign side_word = store_data[align_side_store];

  // A window never reaches a fourth cell
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [1:0] slot;
      slot         = align_count[1:0] + 2'(r);
      side_byte[r] = side_word[8 * slot +: 8];
    end
    side_byte[3] = 8'd0;
  end

  // Void and J1 flags of the window bytes
  logic [23:0] void_flags;
  logic [23:0] j1_flags;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      logic [5:0] position;
      logic [1:0] cell_number;
      logic [3:0] place;
      logic [1:0] code;
      position    = {2'd0, align_offset[3:2], 2'd0} + 6'(b);
      cell_number = position[5:4];
      place       = position[3:0];
      code        = side_byte[cell_number][7:6];
      void_flags[b] = align_read && (((place == 4'd5) && ((code == 2'd1) || (code == 2'd2)))
                                  || ((place == 4'd6) && (code == 2'd2)));
      j1_flags[b]   = align_read && side_byte[cell_number][5] && (side_byte[cell_number][4:1] == place);
    end
  end

  // Path AIS, one term per cause. It alone drives the byte mask and the H1
  // and H2 force, so a new cause is one more term here.
  logic ais_next;
  logic aligned_kept;
  logic path_ais;

  // Forced AIS drops the alignment like an AIS cell does, so the path finds J1
  // again and sends NDF once the force is cleared.
  assign ais_next     = align_read ? side_byte[0][0] : align_ais;
  assign aligned_kept = align_aligned && !align_overflow && !(ais_next && !align_ais) && !align_force_ais;
  assign path_ais     = align_force_ais || ais_next || !align_run || !aligned_kept;

  // Pointer word of block 16
  logic       pointer_turn;
  logic       justify_positive;
  logic       justify_negative;
  logic [1:0] egress_voids;
  logic [9:0] sent_value;
  logic [3:0] sent_flag;
  logic [9:0] pointer_after;

  assign pointer_turn     = block16 && !path_ais;
  assign justify_positive = pointer_turn && align_positive_ready;
  assign justify_negative = pointer_turn && align_negative_ready;

  always_comb begin
    if (!block16) begin
      egress_voids = 2'd0;
    end else if (justify_positive) begin
      egress_voids = 2'd2;
    end else if (justify_negative) begin
      egress_voids = 2'd0;
    end else begin
      egress_voids = 2'd1;
    end
  end

  always_comb begin
    sent_flag     = 4'b0110;
    sent_value    = align_pointer;
    pointer_after = align_pointer;
    if (align_ndf) begin
      sent_flag = 4'b1001;
    end else if (justify_positive) begin
      sent_value    = align_pointer ^ 10'b10_1010_1010;
      pointer_after = align_pointer_up;
    end else if (justify_negative) begin
      sent_value    = align_pointer ^ 10'b01_0101_0101;
      pointer_after = align_pointer_down;
    end
  end

  // Lane control
  logic [ALIGN_LANES-1:0]        lane_control_load;
  logic [ALIGN_LANES-1:0]        lane_data_load;
  logic [ALIGN_LANES-1:0][4:0]   lane_used;
  logic [ALIGN_LANES-1:0]        lane_j1_found;
  logic [ALIGN_LANES-1:0][3:0]   lane_j1_byte;
  logic [ALIGN_LANES-1:0][127:0] lane_data;
  logic [ALIGN_LANES-1:0][15:0]  lane_void;
  logic [191:0]                  window;
  logic [1:0]                    lane_start;

  assign lane_start = align_read ? align_offset[1:0] : 2'd0;

  always_comb begin
    for (int l = 0; l < ALIGN_LANES; l++) begin
      lane_control_load[l] = align_valid && (32'(align_lane) == l);
      lane_data_load[l]    = write_valid && write_load && (32'(write_lane) == l);
    end
  end

  for (genvar l = 0; l < ALIGN_LANES; l++) begin : g_lane
    aligner_lane u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .control_load (lane_control_load[l]),
      .start        (lane_start),
      .void_flags   (void_flags),
      .j1_flags     (j1_flags),
      .egress_voids (egress_voids),
      .used         (lane_used[l]),
      .j1_found     (lane_j1_found[l]),
      .j1_byte      (lane_j1_byte[l]),
      .data_load    (lane_data_load[l]),
      .window       (window),
      .out_data     (lane_data[l]),
      .out_void     (lane_void[l])
    );
  end

  logic [4:0] used;
  logic       j1_found;
  logic [3:0] j1_byte;

  always_comb begin
    used     = lane_used[0];
    j1_found = lane_j1_found[0];
    j1_byte  = lane_j1_byte[0];
    for (int l = 1; l < ALIGN_LANES; l++) begin
      if (32'(align_lane) == l) begin
        used     = lane_used[l];
        j1_found = lane_j1_found[l];
        j1_byte  = lane_j1_byte[l];
      end
    end
  end

  // Expected J1 byte for the pointer of the window that J1 falls in
  logic       late_found_chosen;
  logic [3:0] late_byte_chosen;

  always_comb begin
    if (justify_positive) begin
      late_found_chosen = align_late_found[1];
      late_byte_chosen  = align_late_byte[1];
    end else if (justify_negative) begin
      late_found_chosen = align_late_found[2];
      late_byte_chosen  = align_late_byte[2];
    end else begin
      late_found_chosen = align_late_found[0];
      late_byte_chosen  = align_late_byte[0];
    end
  end

  // New read position
  logic [5:0] position_next;
  logic [3:0] count_after;
  logic [3:0] offset_after;

  assign position_next = {2'd0, align_offset} + {1'b0, used};
  assign count_after   = align_read ? align_count + {2'd0, position_next[5:4]} : align_count;
  assign offset_after  = align_read ? position_next[3:0] : align_offset;

  // State to write back, less the J1 outcome
  logic [1:0] age_next;

  always_comb begin
    age_next = align_age;
    if (pointer_turn) begin
      if (align_ndf || justify_positive || justify_negative) begin
        age_next = 2'd0;
      end else if (align_age != 2'd3) begin
        age_next = align_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      write_group        <= align_group;
      write_index        <= align_index;
      write_path         <= align_path;
      write_lane         <= align_lane;
      write_load         <= align_read || align_repeat;
      write_from_second  <= align_from_second;
      write_first_word   <= align_read ? align_offset[3:2] : 2'd0;
      write_spare        <= align_spare;
      write_pointer      <= pointer_turn ? pointer_after : align_pointer;
      write_age          <= age_next;
      write_count        <= count_after;
      write_offset       <= offset_after;
      write_run          <= align_run;
      write_aligned      <= aligned_kept;
      write_ndf          <= align_ndf && !pointer_turn;
      write_ais          <= ais_next;
      write_low_fill     <= align_low_fill;
      write_j1_found     <= align_read && j1_found;
      write_j1_byte      <= j1_byte;
      write_late_found   <= late_found_chosen;
      write_late_byte    <= late_byte_chosen;
      write_early_found  <= align_early_found;
      write_early_byte   <= align_early_byte;
      write_justified_up   <= justify_positive;
      write_justified_down <= justify_negative;
      write_path_ais     <= path_ais;
      write_h1           <= path_ais ? 8'hFF : {sent_flag, 2'b00, sent_value[9:8]};
      write_h2           <= path_ais ? 8'hFF : sent_value[7:0];
    end
  end

  // J1 tracking, finished in the write-back cycle to keep cycle 4 short
  logic        j1_late;
  logic        j1_at_h3;
  logic        j1_match;
  logic        j1_take;
  logic [9:0]  early_base;
  logic        early_wrap;
  logic [9:0]  j1_offset;
  logic [31:0] write_word;

  assign j1_late   = block16 ? (write_j1_byte >= 4'd6) : block_late;
  assign j1_at_h3  = block16 && (write_j1_byte == 4'd5);
  assign j1_match  = j1_late ? (write_late_found && (write_j1_byte == write_late_byte))
                             : (write_early_found && (write_j1_byte == write_early_byte));
  assign j1_take   = write_j1_found && !j1_at_h3 && (!write_aligned || !j1_match);

  // J1 ahead of H3 in block 16 lies in window n-1 (offsets 778 to 782), while
  // the pointer written back is window n's, which this visit may just have
  // justified. The offset then takes the same step, and 782 up wraps to 0.
  assign early_base = write_justified_up ? 10'd779 : (write_justified_down ? 10'd777 : block_base_early);
  assign early_wrap = !j1_late && write_justified_up && (write_j1_byte == 4'd4);
  assign j1_offset  = early_wrap ? 10'd0 : (j1_late ? block_base_late : early_base) + {6'd0, write_j1_byte};

  assign write_word = {1'b0, write_spare, j1_take ? j1_offset : write_pointer, write_age,
                       write_count, write_offset, write_run, write_aligned || j1_take,
                       write_ndf || j1_take, write_ais, write_low_fill};

  // First-cycle words, kept while the second read lands
  logic [3:0][31:0] first_read;
  logic             first_clk;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (align_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_read <= store_data;
  end

  // Window for the lane (cycle 5)

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      logic [1:0] store;
      store = write_first_word + 2'(m);
      window[191 - 32 * m -: 32] = write_from_second[m] ? store_data[store] : first_read[store];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      merge_group    <= write_group;
      merge_index    <= write_index;
      merge_lane     <= write_lane;
      merge_path_ais <= write_path_ais;
      merge_h1       <= write_h1;
      merge_h2       <= write_h2;
    end
  end

  // Path-block bus (cycle 6)

  logic [127:0] merged_data;
  logic [15:0]  merged_void;

  always_comb begin
    merged_data = lane_data[0];
    merged_void = lane_void[0];
    for (int l = 1; l < ALIGN_LANES; l++) begin
      if (32'(merge_lane) == l) begin
        merged_data = lane_data[l];
        merged_void = lane_void[l];
      end
    end
  end

  logic bus_clk;

  clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    pb_data    <= merged_data;
    pb_mask    <= merged_void | {16{merge_path_ais}};
    pb_group   <= merge_group;
    pb_index   <= merge_index;
    pb_block16 <= block16;
    pb_h1      <= merge_h1;
    pb_h2      <= merge_h2;
    pb_last    <= (merge_group == 4'd11) && (merge_index == 3'd7);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
    end else begin
      pb_valid <= merge_valid && block_live && !hold;
    end
  end

  assign pb_slot = block_slot;

  // State SRAM port and AHB window

  logic       ahb_busy;
  logic [2:0] ahb_stage;
  logic       ahb_in_range;

  assign ahb_grant = ahb_req && init_done && !ahb_busy && (step_state == STEP_IDLE)
                   && pipeline_empty;

  // An access takes three cycles. The cycle after the acknowledge is skipped
  // because the request may still be high in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_busy     <= 1'b0;
      ahb_stage    <= 3'd0;
      ahb_ack      <= 1'b0;
      ahb_in_range <= 1'b0;
    end else begin
      ahb_ack   <= ahb_stage[0];
      ahb_stage <= {ahb_stage[1:0], ahb_grant};
      if (ahb_grant) begin
        ahb_busy     <= 1'b1;
        ahb_in_range <= (ahb_addr < 8'd96);
      end else if (ahb_stage[2]) begin
        ahb_busy <= 1'b0;
      end
    end
  end

  assign ahb_rdata = ahb_in_range ? pg_rdata : 32'd0;

  always_comb begin
    pg_en    = 1'b0;
    pg_we    = 1'b0;
    pg_addr  = 8'd0;
    pg_wdata = 32'd0;
    pg_wmask = 32'd0;
    if (init_active) begin
      pg_en    = 1'b1;
      pg_we    = 1'b1;
      pg_addr  = init_address;
      pg_wdata = DEFAULT_STATE;
      pg_wmask = 32'hFFFF_FFFF;
    end else if (issue) begin
      pg_en   = 1'b1;
      pg_addr = {1'b0, issue_path};
    end else if (write_valid) begin
      pg_en    = 1'b1;
      pg_we    = 1'b1;
      pg_addr  = {1'b0, write_path};
      pg_wdata = write_word;
      pg_wmask = WRITE_BACK_MASK;
    end else if (ahb_grant) begin
      pg_en    = (ahb_addr < 8'd96);
      pg_we    = ahb_we;
      pg_addr  = ahb_addr;
      pg_wdata = ahb_wdata;
      pg_wmask = ahb_wmask;
    end
  end

  // Event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_inc <= 1'b0;
      overflow_inc  <= 1'b0;
      side_wait_inc <= 1'b0;
    end else begin
      underflow_inc <= fetch_fire && underflow;
      overflow_inc  <= fetch_fire && overflow;
      side_wait_inc <= fetch_valid && side_clash;
    end
  end

  // Reads start when a path enters the read stage and write-backs come three
  // cycles after it leaves, so the two never share a cycle.
  always_ff @(posedge clk) begin
    if (init_done) begin
      assert (!(issue && write_valid))
        else $error("ptr_generator: state read and write-back in one cycle");
    end
  end

endmodule
