`timescale 1ns/1ps
// Self-checking top-level testbench of mudbanker_sar
module tb_mudbanker_sar;
  import sar_model_pkg::*;

  localparam logic [31:0] CHIP_ID = 32'h4D534152;
  localparam int BLOCK_WORDS = 198;
  localparam int EGRESS_LEAD_BLOCKS = 10;
  localparam int DEFAULT_FP_WORD = FRAME_WORDS - EGRESS_LEAD_BLOCKS * BLOCK_WORDS - 4;
  localparam int J0MOVE_LEAD = 14;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ING_DROP = 12'h008;
  localparam logic [11:0] REG_EGR_DISCARD = 12'h00C;
  localparam logic [11:0] REG_EGR_UNDERFLOW = 12'h010;
  localparam logic [11:0] REG_EGR_OVERFLOW = 12'h014;
  localparam logic [11:0] REG_SIDE_WAIT = 12'h018;

  // Clocks
  real fab_period;
  real line_period;
  logic fab_clk;
  logic line_clk;

  initial begin
    fab_period = 8.333;
    void'($value$plusargs("period_ns=%f", fab_period));
    fab_clk = 1'b0;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    line_period = 12.86;
    line_clk = 1'b0;
    #3.1;
    forever #(line_period / 2.0) line_clk = ~line_clk;
  end

  // Design under test
  logic        line_rst_n;
  logic        fab_rst_n;
  logic [31:0] tbi_data0;
  logic [31:0] tbi_data1;
  logic        tbi_j0;
  logic [31:0] tbo_data0;
  logic [31:0] tbo_data1;
  logic        tbo_j0;
  logic        tbo_fp;
  logic        fo_valid;
  logic        fo_ready;
  logic [63:0] fo_data;
  logic [31:0] fo_tag;
  logic        fo_last;
  logic        fi_valid;
  logic        fi_ready;
  logic [63:0] fi_data;
  logic [31:0] fi_tag;
  logic        fi_last;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Inputs driven on a clock edge are handed to the design at the falling
  // edge of their clock, so that the design never samples one at the edge
  // that changed it, whatever order the simulator runs the processes of a
  // time step in. A 1 ns delay on every input did the same but added a time
  // step after each edge, about 30% of the run time. The resets and scan
  // inputs also change between edges and keep the delay.
  logic line_rst_n_in;
  logic fab_rst_n_in;
  logic [31:0] tbi_data0_in;
  logic [31:0] tbi_data1_in;
  logic tbi_j0_in;
  logic tbo_fp_in;
  logic fo_ready_in;
  logic fi_valid_in;
  logic [63:0] fi_data_in;
  logic [31:0] fi_tag_in;
  logic fi_last_in;
  logic ahb_hsel_in;
  logic [11:0] ahb_haddr_in;
  logic [1:0] ahb_htrans_in;
  logic ahb_hwrite_in;
  logic [2:0] ahb_hsize_in;
  logic [31:0] ahb_hwdata_in;
  logic scan_en_in;
  logic test_mode_in;
  logic [7:0] scan_in_in;
  assign #1 line_rst_n_in = line_rst_n;
  assign #1 fab_rst_n_in = fab_rst_n;
  assign #1 scan_en_in = scan_en;
  assign #1 test_mode_in = test_mode;
  assign #1 scan_in_in = scan_in;

  always @(negedge line_clk) begin
    tbi_data0_in <= tbi_data0;
    tbi_data1_in <= tbi_data1;
    tbi_j0_in <= tbi_j0;
    tbo_fp_in <= tbo_fp;
  end

  always @(negedge fab_clk) begin
    fo_ready_in <= fo_ready;
    fi_valid_in <= fi_valid;
    fi_data_in <= fi_data;
    fi_tag_in <= fi_tag;
    fi_last_in <= fi_last;
    ahb_hsel_in <= ahb_hsel;
    ahb_haddr_in <= ahb_haddr;
    ahb_htrans_in <= ahb_htrans;
    ahb_hwrite_in <= ahb_hwrite;
    ahb_hsize_in <= ahb_hsize;
    ahb_hwdata_in <= ahb_hwdata;
  end

  mudbanker_sar dut (
    .line_clk      (line_clk),
    .line_rst_n    (line_rst_n_in),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n_in),
    .tbi_data0     (tbi_data0_in),
    .tbi_data1     (tbi_data1_in),
    .tbi_j0        (tbi_j0_in),
    .tbo_data0     (tbo_data0),
    .tbo_data1     (tbo_data1),
    .tbo_j0        (tbo_j0),
    .tbo_fp        (tbo_fp_in),
    .fo_valid      (fo_valid),
    .fo_ready      (fo_ready_in),
    .fo_data       (fo_data),
    .fo_tag        (fo_tag),
    .fo_last       (fo_last),
    .fi_valid      (fi_valid_in),
    .fi_ready      (fi_ready),
    .fi_data       (fi_data_in),
    .fi_tag        (fi_tag_in),
    .fi_last       (fi_last_in),
    .ahb_hsel      (ahb_hsel_in),
    .ahb_haddr     (ahb_haddr_in),
    .ahb_htrans    (ahb_htrans_in),
    .ahb_hwrite    (ahb_hwrite_in),
    .ahb_hsize     (ahb_hsize_in),
    .ahb_hwdata    (ahb_hwdata_in),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en_in),
    .test_mode     (test_mode_in),
    .scan_in       (scan_in_in),
    .scan_out      (scan_out)
  );

  // Test state
  string test_name;
  int failures;
  int frames_to_run;
  int event_frame;

  sar_frame_source source;
  sar_ingress_model ingress;
  sar_egress_receiver receiver;
  sar_frame_record frames[$];

  int start_ptr[PATHS];
  pi_state_t preload[int];
  int egress_of[PATHS];
  bit excused_path[PATHS];

  function automatic void fail(string what);
    failures++;
    if (failures <= 40) $display("CHECK FAILED at %0.3f us: %s", $realtime / 1000.0, what);
  endfunction

  function automatic logic [15:0] conn_tag_of(int path, bit alternate);
    return 16'hA000 | (alternate ? 16'h0100 : 16'h0000) | 16'(path);
  endfunction

  // Line side: frame source, egress frame pulse and egress capture
  bit source_running;
  bit source_armed;
  bit fp_running;
  bit release_line_at_frame;
  bit tbi_j0_at_second_edge;
  int word_index;
  int frames_started;
  longint line_cycle;
  realtime line_edge_time;
  sar_frame_record line_frame;
  int move_frame;
  int move_word;
  int fp_counter;
  int fp_word;
  longint fp_seen_cycle;
  int egress_word;
  bit egress_timing_checked;
  int egress_frames;

  // Egress frame pulse moved in mid-run
  int fp_move_to;
  bit fp_moved;
  bit egress_cut_allowed;
  int egress_cuts;
  int cuts_before_move;

  // Block 0 of the frame that a moved tbo_fp starts, when the fabric side cannot have completed it
  bit unwritten_after_cut;
  bit unwritten_block0;
  int unwritten_words;
  int unwritten_wrong;

  // Sequencer wake-ups, once a block period
  event block_event;

  // Underflow repeats on one egress path
  int repeat_egress;
  logic [127:0] repeat_cells[$];
  int repeat_blocks;
  int repeat_cell;

  // Output blocks of the frame just received that carry one whole stored cell.
  // In block 16 the cell's first 15 bytes go around the void H3.
  function automatic void find_repeats();
    for (int k = 0; k < CELLS; k++) begin
      logic [127:0] block;
      logic [127:0] mask;
      mask = (k == 16) ? {120'hFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF, 8'h00} : '1;
      for (int i = 0; i < 16; i++) begin
        int position;
        position = (k == 16 && i >= 5) ? 16 * k + i + 1 : 16 * k + i;
        block[127 - 8 * i -: 8] = (position < POSITIONS) ? receiver.frame_bytes[repeat_egress][position] : 8'h00;
      end
      foreach (repeat_cells[c]) begin
        if ((repeat_cells[c] & mask) == (block & mask)) begin
          if (repeat_blocks > 0 && c != repeat_cell)
            fail($sformatf("egress path %0d repeats cell %0d after cell %0d", repeat_egress, c, repeat_cell));
          repeat_cell = c;
          repeat_blocks++;
          break;
        end
      end
    end
  endfunction

  // Lone second beats: a cell's second beat followed by a beat with fi_last high and no first beat. The
  // cell must reach its path whole, and the lone beat's bytes must appear nowhere.
  int trailer_paths[$];
  int trailer_other[$];
  int trailer_whole[PATHS];
  int trailer_stray[PATHS];
  int trailer_scan_frames;

  // Payload bytes of an egress path in order, H3 left out
  function automatic void payload_of(int e, ref logic [7:0] bytes[$]);
    bytes = {};
    for (int position = 0; position < POSITIONS; position++)
      if (position != H3_POSITION) bytes.push_back(receiver.frame_bytes[e][position]);
  endfunction

  function automatic void scan_trailers();
    foreach (trailer_paths[i]) begin
      int e;
      logic [7:0] bytes[$];
      e = trailer_paths[i];
      if (trailer_cycle[e] < 0) continue;
      payload_of(e, bytes);
      for (int at = 0; at + 16 <= bytes.size(); at++) begin
        logic [127:0] window;
        for (int k = 0; k < 16; k++) window[127 - 8 * k -: 8] = bytes[at + k];
        if (window == trailer_cell[e]) trailer_whole[e]++;
      end
      foreach (trailer_paths[j]) begin
        if (trailer_other[j] != e && trailer_paths[j] != e) continue;
        for (int at = 0; at + 8 <= bytes.size(); at++) begin
          logic [63:0] window;
          for (int k = 0; k < 8; k++) window[63 - 8 * k -: 8] = bytes[at + k];
          if (window == trailer_data[trailer_paths[j]]) trailer_stray[trailer_paths[j]]++;
        end
      end
    end
    trailer_scan_frames--;
  endfunction

  // Paths that justify in block 16 and find a new J1 ahead of H3 in the same visit
  int ahead_paths[$];
  int ahead_frame[PATHS];
  int ahead_pointer[PATHS];
  int ahead_ndf_frame[PATHS];
  int ahead_last_pointer[PATHS];
  int ahead_positive;
  int ahead_negative;
  int ahead_wrap;

  // The path's own SPE starts at an egress position: the byte carries the SPE
  // number and the next six data bytes follow from it
  function automatic bit spe_starts_at(int e, int position, pointer_action_t action);
    logic [7:0] number;
    int at;
    number = receiver.frame_bytes[e][position];
    at = position;
    for (int i = 1; i <= 6; i++) begin
      at++;
      if (at == H3_POSITION && action != POINTER_DEC) at++;
      if (at == STUFF_POSITION && action == POINTER_INC) at++;
      if (receiver.frame_bytes[e][at] !== spe_byte(receiver.source_path[e], int'(number), i)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The visit must give window n's pointer, which the next frame sends with NDF
  // and which no later NDF corrects
  function automatic void watch_ahead_of_h3();
    int frame;
    frame = receiver.frame_number - 1;
    foreach (ahead_paths[i]) begin
      int e;
      logic [7:0] h1;
      logic [9:0] value;
      pointer_action_t action;
      e = ahead_paths[i];
      h1 = receiver.frame_h1[e];
      value = {h1[1:0], receiver.frame_h2[e]};
      action = POINTER_KEEP;
      if (h1 == 8'hFF) action = POINTER_AIS;
      else if (h1[7:4] == 4'b1001) action = POINTER_NDF;
      else if (value == (10'(ahead_last_pointer[e]) ^ I_BITS)) action = POINTER_INC;
      else if (value == (10'(ahead_last_pointer[e]) ^ D_BITS)) action = POINTER_DEC;

      if (ahead_ndf_frame[e] >= 0 && action == POINTER_NDF)
        fail($sformatf("egress path %0d frame %0d: a second NDF, with %0d, after NDF %0d in frame %0d", e, frame,
                       value, ahead_pointer[e], ahead_ndf_frame[e]));
      if (ahead_frame[e] >= 0 && ahead_ndf_frame[e] < 0) begin
        if (action != POINTER_NDF || value != 10'(ahead_pointer[e]))
          fail($sformatf("egress path %0d frame %0d: H1 H2 %02h %02h after J1 ahead of H3, the model gives NDF %0d",
                         e, frame, h1, receiver.frame_h2[e], ahead_pointer[e]));
        else
          $display("egress path %0d frame %0d: NDF %0d", e, frame, value);
        ahead_ndf_frame[e] = frame;
      end

      if (ahead_frame[e] < 0 && (action == POINTER_INC || action == POINTER_DEC)) begin
        for (int position = 256; position < H3_POSITION; position++) begin
          if (position + 522 != ahead_last_pointer[e] && spe_starts_at(e, position, action)) begin
            ahead_frame[e] = frame;
            ahead_pointer[e] = j1_pointer(position, action);
            if (action == POINTER_DEC) ahead_negative++;
            else if (position == H3_POSITION - 1) ahead_wrap++;
            else ahead_positive++;
            $display("egress path %0d frame %0d: %s justification from pointer %0d, new J1 at byte %0d of block 16 (offset %0d)",
                     e, frame, (action == POINTER_INC) ? "positive" : "negative", ahead_last_pointer[e],
                     position - 256, position + 522);
            break;
          end
        end
      end
      ahead_last_pointer[e] = receiver.ptr[e];
    end
  endfunction

  function automatic int blocks_complete_before(int word);
    int count;
    count = 0;
    for (int b = 0; b < CELLS; b++) begin
      if (column_word_of(16 * b + 15) + 11 < word) count = b + 1;
    end
    return count;
  endfunction

  always @(posedge line_clk) begin
    line_cycle++;
    line_edge_time = $realtime;

    // Egress capture and frame timing
    if (tbo_fp === 1'b1) begin
      fp_seen_cycle = line_cycle;
      egress_cut_allowed = fp_moved;
      fp_moved = 1'b0;
    end
    if (tbo_j0 === 1'b1 && ports_armed) begin
      if (egress_timing_checked && (line_cycle - fp_seen_cycle - 4) % FRAME_WORDS != 0)
        fail($sformatf("tbo_j0 %0d cycles after tbo_fp", line_cycle - fp_seen_cycle));
      if (egress_timing_checked && egress_word >= 0 && egress_word < FRAME_WORDS) begin
        if (egress_cut_allowed) begin
          $display("egress frame cut after %0d words by the moved tbo_fp", egress_word);
          egress_cuts++;
          unwritten_block0 = unwritten_after_cut;
          unwritten_after_cut = 1'b0;
        end else begin
          fail($sformatf("tbo_j0 after %0d words of a frame", egress_word));
        end
      end
      egress_cut_allowed = 1'b0;
      egress_word = 0;
    end else if (egress_timing_checked && line_cycle - fp_seen_cycle == 4) begin
      fail("no tbo_j0 four cycles after tbo_fp");
    end
    if (egress_word >= 0 && egress_word < FRAME_WORDS) begin
      receiver.words[0][egress_word] = tbo_data0;
      receiver.words[1][egress_word] = tbo_data1;
      if (unwritten_block0 && egress_word >= column_word_of(0) && egress_word < column_word_of(15) + 12) begin
        unwritten_words++;
        if (tbo_data0 !== '1 || tbo_data1 !== '1) unwritten_wrong++;
        if (egress_word == column_word_of(15) + 11) unwritten_block0 = 1'b0;
      end
      egress_word++;
      if (egress_word == FRAME_WORDS) begin
        receiver.process_frame();
        watch_ahead_of_h3();
        if (repeat_egress >= 0) find_repeats();
        if (trailer_scan_frames > 0) scan_trailers();
        egress_frames++;
      end
    end

    // Egress frame pulse, and the source started in step with it
    if (fp_running) begin
      if (source_armed && fp_counter == 0) begin
        source_running = 1'b1;
        source_armed = 1'b0;
      end

      // A moved pulse is placed against the ingress frame, which tbi_j0 may have moved
      if (fp_move_to >= 0) begin
        fp_word = fp_move_to;
        fp_counter = source_running ? word_index % FRAME_WORDS : fp_counter;
        fp_move_to = -1;
        fp_moved = 1'b1;
      end
      tbo_fp <= (fp_counter == fp_word);
      fp_counter = (fp_counter + 1) % FRAME_WORDS;
    end else begin
      tbo_fp <= 1'b0;
    end

    // Ingress frames
    if (source_running) begin
      if (line_frame == null || word_index == FRAME_WORDS ||
          (line_frame.number == move_frame && word_index == move_word)) begin
        if (line_frame != null && word_index != FRAME_WORDS) begin
          line_frame.blocks = blocks_complete_before(word_index);
          $display("tbi_j0 moved to word %0d of frame %0d, %0d blocks complete", word_index, line_frame.number,
                   line_frame.blocks);
        end
        line_frame = source.build();
        frames.push_back(line_frame);
        frames_started++;
        word_index = 0;
      end
      if (word_index % BLOCK_WORDS == 0) ->block_event;

      // The third edge after the reset rises is the first that samples, and it sees tbi_j0
      if (release_line_at_frame && word_index == FRAME_WORDS - (tbi_j0_at_second_edge ? 1 : 2)) begin
        line_rst_n <= 1'b1;
        release_line_at_frame = 1'b0;
        tbi_j0_at_second_edge = 1'b0;
      end
      tbi_j0 <= (word_index == 0);
      tbi_data0 <= line_frame.words[0][word_index];
      tbi_data1 <= line_frame.words[1][word_index];
      word_index++;
    end else begin
      tbi_j0 <= 1'b0;
      tbi_data0 <= '0;
      tbi_data1 <= '0;
    end
  end

  // Fabric side state
  longint fab_cycle;
  int stall_length;
  int stall_phase;

  // Figures
  int measure_from;
  int measure_to;
  longint measure_cycles;
  longint measure_fo_beats;
  longint measure_fi_beats;

  // Scoreboard
  int sb_index;
  int sb_block;
  int sb_order;
  int sb_checked;
  int sb_dropped;
  bit sb_allow_drop;
  int sb_resync_frame;
  bit sb_resync_old;
  int decided_frame[PATHS];
  logic [15:0] old_conn_tag[PATHS];
  int old_conn_until[PATHS];

  // Interpreter state before a write that lands while the path's cells are on their way
  pi_state_t pre_write_state[PATHS];
  int pre_write_until[PATHS];
  int late_tags;
  int last_cell_frame;
  int redirected_cells;

  function automatic bit data_matches(sar_frame_record record, int path, int cell_number, logic [63:0] beat0,
                                      logic [63:0] beat1);
    for (int i = 0; i < 8; i++) begin
      if (beat0[63 - 8 * i -: 8] !== record.bytes[path][16 * cell_number + i]) return 1'b0;
      if (beat1[63 - 8 * i -: 8] !== record.bytes[path][16 * cell_number + 8 + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Where a wrong cell's data came from, if it is any cell of the frames held
  function automatic string origin_of(logic [63:0] beat0, logic [63:0] beat1);
    for (int i = 0; i < frames.size(); i++) begin
      for (int b = 0; b < CELLS; b++) begin
        for (int p = 0; p < PATHS; p++) begin
          if (data_matches(frames[i], p, b, beat0, beat1))
            return $sformatf(" (the data of frame %0d block %0d path %0d)", frames[i].number, b, p);
        end
      end
    end
    return "";
  endfunction

  function automatic int record_index(int number);
    for (int i = 0; i < frames.size(); i++) if (frames[i].number == number) return i;
    return -1;
  endfunction

  // Decide a path when the expectation reaches its cell 16
  function automatic void sb_touch();
    sar_frame_record record;
    int path;
    record = frames[sb_index];
    path = order_path(sb_order);
    if (sb_block == 16 && decided_frame[path] != record.number) begin
      ingress.decide(path, record.h1[path], record.h2[path]);
      decided_frame[path] = record.number;
    end
  endfunction

  function automatic void sb_advance();
    sb_order++;
    if (sb_order == PATHS) begin
      sb_order = 0;
      sb_block++;
    end
    if (sb_block >= frames[sb_index].blocks) begin
      sb_block = 0;
      sb_order = 0;
      sb_index++;
      while (sb_index > 3) begin
        void'(frames.pop_front());
        sb_index--;
      end
    end
  endfunction

  // Skip forward to the start of a later block whose first cell carries this data
  function automatic int sb_find_block_start(logic [63:0] beat0, logic [63:0] beat1, int limit_blocks);
    int index;
    int block;
    index = sb_index;
    block = sb_block;
    for (int step = 0; step < limit_blocks; step++) begin
      block++;
      if (block >= frames[index].blocks) begin
        index++;
        block = 0;
        if (index >= frames.size()) return -1;
      end
      if (data_matches(frames[index], order_path(0), block, beat0, beat1)) return step + 1;
    end
    return -1;
  endfunction

  function automatic void scoreboard_cell(logic [63:0] beat0, logic [63:0] beat1, logic [31:0] tag);
    sar_frame_record record;
    int path;
    logic [31:0] expected;
    int position_code;

    if (sb_index >= frames.size()) begin
      fail($sformatf("cell with tag %08h before its frame was sent", tag));
      return;
    end

    // Resynchronize after a reset
    if (sb_resync_frame >= 0) begin
      bit current;
      int target;
      current = sb_resync_old && data_matches(frames[sb_index], order_path(sb_order), sb_block, beat0, beat1);
      if (!current) begin
        target = record_index(sb_resync_frame);
        if (target < 0) begin
          fail($sformatf("cell with tag %08h before frame %0d was sent", tag, sb_resync_frame));
          return;
        end

        // A resume one frame late is reported once, and checking goes on from there
        if (!data_matches(frames[target], order_path(0), 0, beat0, beat1) && target + 1 < frames.size() &&
            data_matches(frames[target + 1], order_path(0), 0, beat0, beat1)) begin
          fail($sformatf("frame %0d was not read after the reset, cells resumed with frame %0d block 0",
                         sb_resync_frame, sb_resync_frame + 1));
          target++;
        end
        sb_index = target;
        sb_block = 0;
        sb_order = 0;
        sb_resync_frame = -1;
      end
    end

    record = frames[sb_index];
    path = order_path(sb_order);

    // Whole cells may be dropped up to the end of a block on a long stall
    if (sb_allow_drop && !data_matches(record, path, sb_block, beat0, beat1)) begin
      int blocks;
      blocks = sb_find_block_start(beat0, beat1, 3);
      if (blocks > 0) begin
        int target_block;
        int target_frame;
        target_frame = (sb_block + blocks >= record.blocks) ? record.number + 1 : record.number;
        target_block = (sb_block + blocks) % record.blocks;
        while (!(frames[sb_index].number == target_frame && sb_block == target_block && sb_order == 0)) begin
          sb_touch();
          sb_dropped++;
          sb_advance();
        end
        record = frames[sb_index];
        path = order_path(sb_order);
      end
    end

    sb_touch();
    expected = ingress.cell_tag(path, sb_block);
    position_code = record.number * 64 + sb_block;

    if (!data_matches(record, path, sb_block, beat0, beat1)) begin
      int first;
      logic [7:0] got;
      first = -1;
      for (int i = 15; i >= 0; i--) begin
        logic [7:0] value;
        value = (i < 8) ? beat0[63 - 8 * i -: 8] : beat1[63 - 8 * (i - 8) -: 8];
        if (value !== record.bytes[path][16 * sb_block + i]) begin
          first = i;
          got = value;
        end
      end
      if (failures < 40)
        fail($sformatf("cell frame %0d block %0d path %0d: data byte %0d expected %02h got %02h%s", record.number,
                       sb_block, path, first, record.bytes[path][16 * sb_block + first], got, origin_of(beat0, beat1)));
      else failures++;
    end
    if (tag !== expected && position_code <= pre_write_until[path]) begin
      pi_state_t kept;
      kept = ingress.state[path];
      ingress.state[path] = pre_write_state[path];
      if (tag === ingress.cell_tag(path, sb_block)) expected = tag;
      ingress.state[path] = kept;
      if (tag === expected) late_tags++;
    end
    if (tag !== expected) begin
      if (tag[31:16] == old_conn_tag[path] && position_code <= old_conn_until[path] && tag[15:0] == expected[15:0]) begin
        late_tags++;
      end else begin
        string field;
        if (failures >= 40) field = "";
        else if (tag[31:16] !== expected[31:16]) field = "connection tag";
        else if (tag[15:10] !== expected[15:10]) field = "cell number";
        else if (tag[9:8] !== expected[9:8]) field = "justification";
        else if (tag[7:3] !== expected[7:3]) field = "J1 flag and byte";
        else if (tag[2] !== expected[2]) field = "AIS bit";
        else field = "reserved bits";
        if (failures < 40)
          fail($sformatf("cell frame %0d block %0d path %0d: %s, tag expected %08h got %08h", record.number,
                         sb_block, path, field, expected, tag));
        else failures++;
      end
    end else if (tag[31:16] != old_conn_tag[path]) begin
      old_conn_until[path] = -1;
    end
    if (tag === ingress.cell_tag(path, sb_block) && ingress.state[path] !== pre_write_state[path])
      pre_write_until[path] = -1;
    if (int'(tag[22:16]) != path && tag[22:16] < 7'(PATHS)) redirected_cells++;
    sb_checked++;
    last_cell_frame = record.number;
    sb_advance();
  endfunction

  // Loopback from fo_ to fi_
  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [31:0] tag;
    longint ready_cycle;
    bit lone;
  } fabric_cell_t;

  fabric_cell_t loop_queue[$];
  fabric_cell_t held_queue[$];
  fabric_cell_t extra_queue[$];
  fabric_cell_t fi_cell;
  int fi_state;
  int loop_delay;
  int delay_spread;
  longint path_ready[PATHS];

  // The bench's own generator for the fabric delay, so that a seed gives the same delays in any simulator
  logic [31:0] delay_state;
  int delay_seed;

  function automatic int next_delay_step();
    delay_state ^= delay_state << 13;
    delay_state ^= delay_state >> 17;
    delay_state ^= delay_state << 5;
    return int'(delay_state % 32'(delay_spread + 1));
  endfunction
  int hold_cells[PATHS];
  int sweep_base[PATHS];
  int hold_from_frame[PATHS];
  int held_count[PATHS];
  int inject_every;
  int injected;
  int forwarded;
  bit collision_sweep;
  int offset_paths[$];
  int moved_paths[$];
  int moved_offset[PATHS];
  int fill_shift[PATHS];
  int cells_to[PATHS];
  int cell15_index[PATHS];

  // Lone second beat sent after the second beat of a path's next cell, with trailer_gap idle cycles between
  bit trailer_armed[PATHS];
  int trailer_gap[PATHS];
  logic [63:0] trailer_data[PATHS];
  logic [31:0] trailer_tag[PATHS];
  logic [127:0] trailer_cell[PATHS];
  longint trailer_cycle[PATHS];
  int trailer_wait;
  logic [63:0] trailer_beat;
  logic [31:0] trailer_beat_tag;

  // Extra cells of an overflow burst carry cell number 63, which the design ignores
  localparam logic [5:0] BURST_MARK = 6'h3F;
  longint burst_first[PATHS];
  longint burst_last[PATHS];

  // Cells taken at fi_ for each egress path since the fabric reset, with the cycle of each second beat
  int delivered[PATHS];
  longint delivered_cycle[PATHS][16];
  int discards_taken;
  int default_tag_cells;

  function automatic void release_held(int egress);
    fabric_cell_t kept[$];
    kept = {};
    foreach (held_queue[i]) begin
      if (int'(held_queue[i].tag[22:16]) == egress) begin
        held_queue[i].ready_cycle = fab_cycle;
        loop_queue.push_back(held_queue[i]);
      end else begin
        kept.push_back(held_queue[i]);
      end
    end
    held_queue = kept;
  endfunction

  function automatic void loopback_push(logic [63:0] beat0, logic [63:0] beat1, logic [31:0] tag);
    fabric_cell_t c;
    int source_path;
    int egress;
    if (tag[31:16] == DEFAULT_CONN_TAG) default_tag_cells++;
    source_path = int'(tag[22:16]);
    egress = (source_path < PATHS) ? egress_of[source_path] : source_path;
    c.beat0 = beat0;
    c.beat1 = beat1;
    c.tag = {tag[31:23] ^ 9'h155, 7'(egress), tag[15:0]};
    c.ready_cycle = fab_cycle + loop_delay;

    // A varying fabric delay keeps the cells of a path in order
    if (delay_spread > 0) c.ready_cycle += next_delay_step();
    if (egress < PATHS) begin
      if (c.ready_cycle < path_ready[egress]) c.ready_cycle = path_ready[egress];
      path_ready[egress] = c.ready_cycle;
    end
    c.lone = 1'b0;
    if (collision_sweep && egress < PATHS && sweep_base[egress] >= 0 && last_cell_frame >= 1) begin
      int step;
      step = (last_cell_frame - 1) * CELLS + int'(tag[15:10]);
      c.ready_cycle += sweep_base[egress] + ((step < 17) ? step : 16);
    end
    if (egress == repeat_egress) repeat_cells.push_back({beat0, beat1});
    if (egress < PATHS) begin
      if (last_cell_frame == event_frame && tag[15:10] == 6'd15) cell15_index[egress] = cells_to[egress];
      cells_to[egress]++;
    end
    if (egress < PATHS && hold_cells[egress] > 0 && frames_started - 1 >= hold_from_frame[egress]) begin
      held_queue.push_back(c);
      held_count[egress]++;
      if (held_count[egress] == hold_cells[egress]) begin
        release_held(egress);
        hold_cells[egress] = 0;
      end
    end else begin
      loop_queue.push_back(c);
    end
    forwarded++;

    // Cells for paths 96 and above
    if (inject_every > 0 && forwarded % inject_every == 0) begin
      int targets[4] = '{96, 127, 97, 100};
      fabric_cell_t x;
      x.beat0 = {$urandom, $urandom};
      x.beat1 = {$urandom, $urandom};
      x.tag = {9'h1A5, 7'(targets[injected % 4]), 6'(injected % 49), 8'hFF, 2'b00};
      x.ready_cycle = fab_cycle;
      x.lone = 1'b0;
      extra_queue.push_back(x);
      injected++;
    end
  endfunction

  // Egress stores as the interface gives them, fed with every beat taken at fi_
  sar_egress_stores stores;

  // Port checks and monitors start with the first reset assertion
  bit ports_armed;

  // fo_ monitor state
  int fi_low_cycles;
  bit fi_high_expected;
  int fi_low_seen;
  bit fo_in_cell;
  logic [63:0] fo_first_data;
  logic [31:0] fo_first_tag;

  // fo_ready held low after the next first beat, so that its second beat waits on the port
  bit hold_second_beat;
  int hold_ready_cycles;

  // A beat that is offered stays until it is taken, and a cell is never cut off after its first beat.
  // Only a fabric reset may end a cell early.
  fo_offer_held: assert property (@(posedge fab_clk) disable iff (fab_rst_n !== 1'b1 || !ports_armed)
                                  fo_valid === 1'b1 && fo_ready !== 1'b1 |=>
                                  fo_valid === 1'b1 && $stable(fo_data) && $stable(fo_tag) && $stable(fo_last))
    else fail("fo_ beat changed or withdrawn before it was taken");
  fo_cell_whole: assert property (@(posedge fab_clk) disable iff (fab_rst_n !== 1'b1 || !ports_armed)
                                  fo_valid === 1'b1 && fo_ready === 1'b1 && fo_last === 1'b0 |=> fo_valid === 1'b1)
    else fail("fo_valid fell between the beats of a cell");

  // Fabric clock: fo_ monitor, scoreboard, stall pattern, fi_ driver, figures
  always @(posedge fab_clk) begin
    fab_cycle++;

    if (frames_started > measure_from && frames_started <= measure_to) begin
      measure_cycles++;
      if (fo_valid === 1'b1 && fo_ready === 1'b1) measure_fo_beats++;
      if (fi_valid === 1'b1 && fi_ready === 1'b1) measure_fi_beats++;
    end

    // Ports held while a reset or the initialization lasts
    if (fab_rst_n === 1'b0 && fo_valid === 1'b1) fail("fo_valid high in the fabric reset");
    if (fi_low_cycles > 0) begin
      fi_low_cycles--;
      if (fi_ready === 1'b1) begin
        fail("fi_ready high in a reset or the initialization");
        fi_low_cycles = 0;
      end
    end
    if (fi_high_expected && fi_ready !== 1'b1) begin
      fi_low_seen++;
      if (fi_low_seen == 1) fail("fi_ready low at full load");
    end

    // fo_ monitor
    if (!fab_rst_n || !ports_armed) begin
      fo_in_cell = 1'b0;
    end else begin
      if (fo_valid === 1'b1 && fo_ready === 1'b1) begin
        if (!fo_in_cell) begin
          if (fo_last !== 1'b0) fail("fo_last high on a first beat");
          fo_first_data = fo_data;
          fo_first_tag = fo_tag;
          fo_in_cell = 1'b1;
          if (hold_second_beat) begin
            hold_ready_cycles = 60;
            hold_second_beat = 1'b0;
          end
        end else begin
          if (fo_last !== 1'b1) fail("fo_last low on a second beat");
          if (fo_tag !== fo_first_tag) fail("fo_tag changed on the second beat");
          fo_in_cell = 1'b0;
          scoreboard_cell(fo_first_data, fo_data, fo_first_tag);
          loopback_push(fo_first_data, fo_data, fo_first_tag);
        end
      end
    end

    // Stall pattern
    stall_phase = (stall_phase + 1) % 296;
    if (hold_ready_cycles > 0) begin
      hold_ready_cycles--;
      fo_ready <= 1'b0;
    end else begin
      fo_ready <= !(stall_length > 0 && stall_phase < stall_length);
    end

    // fi_ driver
    if (fab_rst_n !== 1'b1) stores.clear();
    else if (fi_valid === 1'b1 && fi_ready === 1'b1) stores.take(fi_data, fi_tag, fi_last);
    if (fi_valid === 1'b1 && fi_ready === 1'b1) begin
      if (fi_state == 2 && fi_cell.tag[22:16] >= 7'(PATHS)) discards_taken++;
      if (fi_state == 2 && fi_cell.tag[22:16] < 7'(PATHS)) begin
        if (fi_cell.tag[15:10] == BURST_MARK) begin
          if (burst_first[fi_cell.tag[22:16]] < 0) burst_first[fi_cell.tag[22:16]] = fab_cycle - 1;
          burst_last[fi_cell.tag[22:16]] = fab_cycle;
        end
        delivered_cycle[fi_cell.tag[22:16]][delivered[fi_cell.tag[22:16]] % 16] = fab_cycle;
        delivered[fi_cell.tag[22:16]]++;
      end
      if (fi_state == 2 && fi_cell.tag[22:16] < 7'(PATHS) && trailer_armed[fi_cell.tag[22:16]]) begin
        int e;
        e = int'(fi_cell.tag[22:16]);
        trailer_armed[e] = 1'b0;
        trailer_cell[e] = {fi_cell.beat0, fi_cell.beat1};
        trailer_cycle[e] = fab_cycle;
        trailer_wait = trailer_gap[e];
        trailer_beat = trailer_data[e];
        trailer_beat_tag = trailer_tag[e];
        fi_state = 3;
      end else begin
        fi_state = (fi_state == 1 && !fi_cell.lone) ? 2 : 0;
      end
    end
    if (fi_state == 3) begin
      if (trailer_wait == 0) fi_state = 4;
      else trailer_wait--;
    end
    // The first cell that is due goes next, so a delayed path holds up no other
    if (fi_state == 0) begin
      foreach (loop_queue[i]) begin
        if (loop_queue[i].ready_cycle <= fab_cycle) begin
          fi_cell = loop_queue[i];
          loop_queue.delete(i);
          fi_state = 1;
          break;
        end
      end

      // Cells for paths 96 and above only fill idle cycles, so the others keep their timing
      if (fi_state == 0 && loop_queue.size() == 0 && extra_queue.size() > 0) begin
        fi_cell = extra_queue.pop_front();
        fi_state = 1;
      end
    end
    if (fi_state == 1) begin
      fi_valid <= 1'b1;
      fi_data <= fi_cell.beat0;
      fi_tag <= fi_cell.tag;
      fi_last <= 1'b0;
    end else if (fi_state == 2) begin
      fi_valid <= 1'b1;
      fi_data <= fi_cell.beat1;
      fi_tag <= fi_cell.tag;
      fi_last <= 1'b1;
    end else if (fi_state == 4) begin
      fi_valid <= 1'b1;
      fi_data <= trailer_beat;
      fi_tag <= trailer_beat_tag;
      fi_last <= 1'b1;
    end else begin
      fi_valid <= 1'b0;
      fi_last <= 1'b0;
    end
  end

  // AHB-Lite master
  function automatic logic [3:0] byte_lanes(logic [11:0] address, logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << address[1:0];
      3'd1: return address[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  int ahb_last_waits;
  int ahb_last_address_waits;

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    int guard;

    // A caller woken by a line clock event in the low phase of fab_clk would
    // drive after the hand-over, so the design would miss the address phase
    // and the stale read data would be taken. Start in the high phase.
    if (fab_clk !== 1'b1) @(posedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    guard = 0;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && guard < 20000) begin
      guard++;
      @(posedge fab_clk);
    end
    ahb_last_address_waits = guard;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write_data;
    guard = 0;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && guard < 20000) begin
      guard++;
      @(posedge fab_clk);
    end
    ahb_last_waits = guard;
    if (guard >= 20000 || ahb_last_address_waits >= 20000)
      fail($sformatf("AHB access to %03h never completed", address));
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB access to %03h answered with hresp %b", address, ahb_hresp));
    read_data = ahb_hrdata;
    if (write && address >= 12'h400 && address < 12'h400 + 8 * PATHS)
      ingress.window_write((int'(address) - 'h400) / 8, address[2], write_data, byte_lanes(address, size));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(address, 1'b0, 3'd2, 32'd0, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_access(address, 1'b1, size, data, unused);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic read_register(input logic [11:0] address, output int value);
    logic [31:0] data;
    ahb_read(address, data);
    if (data[31:16] !== 16'h0) fail($sformatf("count register %03h reads %08h", address, data));
    value = int'(data);
  endtask

  // A pointer above 782 that the vote reads as neither an increment nor a decrement of the given one
  function automatic int invalid_for(int path);
    for (int value = 1023; value > 782; value--) begin
      int i_inv;
      int d_inv;
      i_inv = popcount10((10'(value) ^ 10'(start_ptr[path])) & I_BITS);
      d_inv = popcount10((10'(value) ^ 10'(start_ptr[path])) & D_BITS);
      if ((i_inv >= 3) == (d_inv >= 3)) return value;
    end
    return 1023;
  endfunction

  // Path setup through the PI_STATE window
  function automatic pi_state_t configured_state(int path);
    pi_state_t s;
    if (preload.exists(path)) return preload[path];
    s = pi_default();
    s.conn_tag = conn_tag_of(path, 1'b0);
    s.ptr = 10'(start_ptr[path]);
    s.state = NORM;
    s.age = 2'd3;
    return s;
  endfunction

  task automatic configure_paths();
    for (int p = 0; p < PATHS; p++) begin
      logic [63:0] word;
      word = configured_state(p);
      ahb_write(12'h404 + 12'(8 * p), word[63:32]);
      ahb_write(12'h400 + 12'(8 * p), word[31:0]);
    end
  endtask

  task automatic check_pi_state(int path, logic [63:0] mask, string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    ahb_read(12'h400 + 12'(8 * path), low);
    ahb_read(12'h404 + 12'(8 * path), high);
    expected = ingress.state[path];
    if (({high, low} & mask) !== (expected & mask))
      fail($sformatf("%s: PI_STATE[%0d] reads %016h, model %016h (mask %016h)", what, path, {high, low},
                     expected, mask));
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      ahb_read(REG_STATUS, status);
      guard++;
    end while (status[0] !== 1'b1 && guard < 400);
    if (status[0] !== 1'b1) fail("INIT_DONE never set");
  endtask

  task automatic wait_frame(int number);
    while (frames_started <= number) @(block_event);
  endtask

  // Wait until the ingress frame has reached a block
  task automatic wait_block(int frame, int block);
    while (frames_started <= frame || (frames_started == frame + 1 && word_index < block * BLOCK_WORDS))
      @(block_event);
  endtask

  task automatic bring_up();
    logic [31:0] data;

    // Before the first assertion the design is unpowered and its state is
    // unknown, not in reset, so the rules on ports in reset start there. Both
    // resets are released for a few edges and then asserted between clock
    // edges, which every flop's clear sees as an edge whatever its start value.
    repeat (3) @(posedge line_clk);
    @(negedge fab_clk);
    line_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ports_armed = 1'b1;

    repeat (6) @(posedge line_clk);
    line_rst_n <= 1'b1;

    // Egress frames run from the start, and the first ingress frame begins 34 us later
    fp_counter = FRAME_WORDS - 2640;
    fp_running = 1'b1;
    repeat (3) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    fi_low_cycles = 200;

    if (test_name == "resets") begin
      // Register read with its address phase at the first edge at which fab_rst_n is high, with
      // ahb_hready high. Its data phase waits for the slave to leave reset.
      ahb_access(REG_ID, 1'b0, 3'd2, 32'd0, data);
      if (data !== CHIP_ID) fail($sformatf("ID read started in the first cycle after reset reads %08h", data));
      if (ahb_last_address_waits != 0) fail("ahb_hreadyout low at the first edge after reset");
      if (ahb_last_waits < 1 || ahb_last_waits > 2)
        fail($sformatf("ID read started in the first cycle after reset took %0d wait states", ahb_last_waits));
    end else begin
      // Register read with its address phase on the third edge after the reset rises
      repeat (2) @(posedge fab_clk);
      ahb_access(REG_ID, 1'b0, 3'd2, 32'd0, data);
      if (data !== CHIP_ID) fail($sformatf("ID reads %08h", data));
      if (ahb_last_waits != 0 || ahb_last_address_waits != 0)
        fail($sformatf("ID read right after reset took %0d wait states", ahb_last_waits + ahb_last_address_waits));
    end

    check_read(12'h01C, 32'd0, 32'hFFFFFFFF, "unmapped register");
    ahb_write(12'h020, 32'hFFFFFFFF);
    check_read(12'h020, 32'd0, 32'hFFFFFFFF, "unmapped register after a write");
    wait_init();
    repeat (4) @(posedge fab_clk);
    fi_high_expected = 1'b1;
    check_read(REG_STATUS, 32'h1, 32'h00001F03, "STATUS after initialization");
    for (int r = 0; r < 5; r++) check_read(REG_ING_DROP + 12'(4 * r), 32'd0, 32'hFFFFFFFF, "count after reset");
    // The default connection tag is checked after the fabric reset of the resets run, and
    // low_fill in the justify run
    check_pi_state(5, 64'h0000FFFF_FFFFFFE0, "default interpreter state");
    check_read(12'h800 + 12'(4 * 5), pg_default(), (test_name == "justify") ? 32'hFFFFFFFF : 32'hFFFFFFC0,
               "default generator state");
    check_read(12'h400 + 12'(8 * 100), 32'd0, 32'hFFFFFFFF, "PI_STATE of path 100");
    check_read(12'h800 + 12'(4 * 200), 32'd0, 32'hFFFFFFFF, "PG_STATE of path 200");
    configure_paths();
    check_pi_state(0, 64'hFFFFFFFF_FFFFFFE0, "configured interpreter state");
    check_pi_state(95, 64'hFFFFFFFF_FFFFFFE0, "configured interpreter state");
    egress_timing_checked = 1'b1;
    source_armed = 1'b1;
    if (fp_counter < FRAME_WORDS - 2640) fail("configuration outlasted the start of the first frame");
    while (!source_running) @(posedge line_clk);
  endtask

  // Final register and receiver checks
  // The first visits of a path can fall just before its third cell lands, so the
  // underflows of the start are taken as a baseline and later checks count from it.
  int underflow_baseline;

  task automatic take_baseline(int frame);
    wait_block(frame, 40);
    read_register(REG_EGR_UNDERFLOW, underflow_baseline);
    if (underflow_baseline > PATHS) fail($sformatf("%0d underflows at the start", underflow_baseline));
  endtask

  // STATUS with the underflow bit expected only from the start
  task automatic check_status(logic [31:0] expected, string what);
    expected[10] = expected[10] | (underflow_baseline > 0);
    check_read(REG_STATUS, expected, 32'h00001F03, what);
  endtask

  task automatic check_counters(int drop, int discard, int underflow, int overflow);
    int value;
    read_register(REG_ING_DROP, value);
    if (drop >= 0 && value != drop) fail($sformatf("ING_DROP_COUNT is %0d, expected %0d", value, drop));
    read_register(REG_EGR_DISCARD, value);
    if (discard >= 0 && value != discard) fail($sformatf("EGR_DISCARD_COUNT is %0d, expected %0d", value, discard));
    read_register(REG_EGR_UNDERFLOW, value);
    if (underflow >= 0 && value != underflow + underflow_baseline)
      fail($sformatf("EGR_UNDERFLOW_COUNT is %0d, expected %0d after %0d at the start", value,
                     underflow + underflow_baseline, underflow_baseline));
    read_register(REG_EGR_OVERFLOW, value);
    if (overflow >= 0 && value != overflow)
      fail($sformatf("EGR_OVERFLOW_COUNT is %0d, expected %0d", value, overflow));
  endtask

  function automatic int paths_at_rate(int since_frame);
    int count;
    count = 0;
    for (int e = 0; e < PATHS; e++) if (receiver.at_rate(e, since_frame)) count++;
    return count;
  endfunction

  // Every egress path that carries no excused event delivers intact SPEs up to the end
  function automatic void check_egress_intact(int since_frame, string what);
    int missing;
    missing = 0;
    for (int e = 0; e < PATHS; e++) begin
      int source_path;
      source_path = receiver.source_path[e];
      if (excused_path[source_path]) continue;
      if (!receiver.at_rate(e, since_frame)) begin
        missing++;
        if (missing <= 6)
          fail($sformatf("%s: egress path %0d (from %0d) good %0d bad %0d protocol %0d relocks %0d skips %0d last good frame %0d",
                         what, e, source_path, receiver.good[e], receiver.bad[e], receiver.protocol[e],
                         receiver.relocks[e], receiver.seq_skips[e], receiver.last_good_frame[e]));
      end
    end
    if (missing > 0) fail($sformatf("%s: %0d egress paths not intact", what, missing));
  endfunction

  // Paths with scripted events must be back by the end
  function automatic void check_egress_recovered(int path, int since_frame, string what);
    int e;
    e = egress_of[path];
    if (receiver.last_good_frame[e] < since_frame || receiver.good[e] == 0)
      fail($sformatf("%s: egress path %0d (from %0d) has no good SPE since frame %0d (last %0d, good %0d)", what,
                     e, path, since_frame, receiver.last_good_frame[e], receiver.good[e]));
  endfunction

  function automatic void excuse_egress(int e, int until_frame);
    excused_path[receiver.source_path[e]] = 1'b1;
    receiver.excuse_until[e] = until_frame;
  endfunction

  function automatic void excuse(int path, int until_frame);
    excused_path[path] = 1'b1;
    receiver.excuse_until[egress_of[path]] = until_frame;
  endfunction

  // Generator state of a path against its egress receiver. The generator
  // may already have justified in a frame that the receiver has not yet seen.
  task automatic check_generator_state(int e, string what);
    logic [31:0] data;
    pg_state_t s;
    int seen;
    bit settled;
    bit pointer_ok;
    ahb_read(12'h800 + 12'(4 * e), data);
    s = pg_state_t'(data);
    seen = receiver.ptr[e];
    settled = receiver.frame_number - receiver.last_change[e] >= 4;
    pointer_ok = (s.ptr == 10'(seen) && (!settled || s.age == 2'd3)) ||
                 (settled && s.age == 2'd0 && (s.ptr == 10'((seen + 1) % SPE_BYTES) ||
                                               s.ptr == 10'((seen + SPE_BYTES - 1) % SPE_BYTES)));
    if (s.force_ais || s.spare || !s.run || !s.aligned || s.ndf || s.ais || !pointer_ok)
      fail($sformatf("%s: PG_STATE[%0d] reads %08h, egress pointer %0d", what, e, data, seen));
  endtask

  task automatic check_generator_states(string what);
    for (int e = 0; e < PATHS; e++) check_generator_state(e, what);
  endtask

  // Tests
  task automatic test_workload();
    int rate;
    real ingress_pct;
    real egress_pct;
    measure_from = 2;
    measure_to = frames_to_run - 1;
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, 0, 0);
    check_status(32'h3, "STATUS after the workload");
    rate = paths_at_rate(receiver.frame_number - 2);
    ingress_pct = 100.0 * real'(measure_fo_beats) / real'(measure_cycles);
    egress_pct = 100.0 * real'(measure_fi_beats) / real'(measure_cycles);
    $display("FIGURE paths_at_rate %0d", rate);
    $display("FIGURE ingress_fabric_pct %0.2f", ingress_pct);
    $display("FIGURE egress_fabric_pct %0.2f", egress_pct);
    if (rate != PATHS) fail($sformatf("%0d of %0d paths at rate", rate, PATHS));
    if (ingress_pct > 65.0 || egress_pct > 65.0) fail("fabric load above 65%");
    if (measure_fo_beats > 2 * 96 * 49 * (measure_to - measure_from) + 384 ||
        measure_fo_beats < 2 * 96 * 49 * (measure_to - measure_from) - 384)
      fail($sformatf("%0d fo_ beats over %0d frames", measure_fo_beats, measure_to - measure_from));
    check_egress_intact(receiver.frame_number - 2, "workload");
    check_generator_states("workload");
    check_row_blocks(3, receiver.frame_number - 2, "workload");
  endtask

  // Every payload byte of every row reaches egress intact: each 16-column block of a row carries
  // 16 bytes of every path and the last 7 columns 7 bytes, less the stuff bytes of egress positive
  // justifications. A row buffer port cycle taken for anything else would cost one byte of eight
  // paths in some block.
  function automatic void check_row_blocks(int first_frame, int last_frame, string what);
    int short_blocks;
    longint bytes;
    short_blocks = 0;
    bytes = 0;
    for (int f = first_frame; f <= last_frame; f++) begin
      for (int row = 0; row < 9; row++) begin
        for (int b = 0; b < 6; b++) begin
          int key;
          int good;
          int bad;
          int want;
          key = f * 100 + row * 10 + b;
          good = receiver.place_good.exists(key) ? receiver.place_good[key] : 0;
          bad = receiver.place_bad.exists(key) ? receiver.place_bad[key] : 0;
          want = PATHS * ((b < 5) ? 16 : 7) - (receiver.place_void.exists(key) ? receiver.place_void[key] : 0);
          bytes += good;
          if (good != want || bad != 0) begin
            short_blocks++;
            if (short_blocks <= 4)
              fail($sformatf("%s: egress frame %0d row %0d block %0d of the row has %0d of %0d bytes intact, %0d wrong",
                             what, f, row, b, good, want, bad));
          end
        end
      end
    end
    $display("%s: %0d payload bytes of egress frames %0d to %0d intact, %0d row blocks short", what, bytes, first_frame,
             last_frame, short_blocks);
    if (last_frame < first_frame) fail($sformatf("%s: no egress frame judged byte by byte", what));
  endfunction

  task automatic test_justify();
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    for (int p = 0; p < 20; p++) check_pi_state(p, 64'hFFFFFFFF_FFFFFFE0, "interpreter state after justifications");
    check_counters(0, 0, 0, 0);
    check_egress_intact(event_frame + 3, "justify");

    // Paths driven across a threshold of the lowest fill must have been justified, and seen so at the receiver
    $display("generator visits followed: %0d, %0d with a cell too close to the visit to tell, %0d block 16 decisions, %0d justified on an earlier reading",
             fill_visits, fill_unsure, fill_decisions, fill_earlier_cases);
    if (fill_earlier_cases == 0) fail("no justification turned on a reading taken before block 16");
    foreach (fill_targets[i]) begin
      int e;
      e = fill_targets[i];
      $display("egress path %0d: lowest fill seen %0d, %0d justifications made, %0d seen at the receiver", e,
               fill_minimum[e], fill_justified[e], receiver.justifications[e]);
      if (receiver.justifications[e] != fill_justified[e] && fill_justified_frame[e] < receiver.frame_number - 1)
        fail($sformatf("egress path %0d: %0d justifications made, %0d received", e, fill_justified[e],
                       receiver.justifications[e]));
    end
    if (low_fill_misses > 0) fail($sformatf("low_fill differed from the model at %0d visits", low_fill_misses));

    // Justified block 16 visits that found a new J1 ahead of H3
    $display("block 16 justified with a new J1 ahead of H3: %0d positive, %0d positive from offset 782, %0d negative",
             ahead_positive, ahead_wrap, ahead_negative);
    if (ahead_positive == 0 || ahead_wrap == 0 || ahead_negative == 0)
      fail("a justified block 16 with a new J1 ahead of H3 was not reached in every direction");
    foreach (ahead_paths[i]) begin
      int e;
      e = ahead_paths[i];
      if (ahead_frame[e] < 0)
        fail($sformatf("egress path %0d: no justified block 16 found a new J1 ahead of H3", e));
      else if (ahead_ndf_frame[e] < 0 || receiver.last_good_frame[e] <= ahead_ndf_frame[e] ||
               receiver.last_good_frame[e] < receiver.frame_number - 2 || receiver.bad[e] + receiver.protocol[e] +
               receiver.relocks[e] + receiver.seq_skips[e] != 0)
        fail($sformatf("egress path %0d: after NDF in frame %0d, good %0d bad %0d protocol %0d relocks %0d skips %0d last good frame %0d",
                       e, ahead_ndf_frame[e], receiver.good[e], receiver.bad[e], receiver.protocol[e],
                       receiver.relocks[e], receiver.seq_skips[e], receiver.last_good_frame[e]));
    end
  endtask

  task automatic test_alarms();
    for (int n = 0; n < frames_to_run; n++) begin
      wait_block(n, 30);
      for (int p = 20; p < 34; p++) begin
        logic [63:0] mask;
        mask = 64'hFFFF_FFFF_FFFF_FFE0;
        if (ingress.state[p].state == LOP) mask[23:20] = 4'h0;
        check_pi_state(p, mask, $sformatf("alarms, frame %0d", n));
      end

      // All-ones pointers in frames 1, 3 and 4 with an invalid one in frame 2 leave path 33 in LOP
      if (n == 4 || n == 5) begin
        logic [31:0] high;
        logic [1:0] expected;
        expected = (n == 4) ? LOP : AIS;
        ahb_read(12'h404 + 12'(8 * 33), high);
        if (high[5:4] !== expected)
          fail($sformatf("alarms: PI_STATE[33] state %0d after frame %0d, expected %0d (all-ones in frames 1, 3 to %0d)",
                         high[5:4], n, expected, n));
      end
    end
    if (ingress.state[22].state != NORM || ingress.state[23].state != NORM || ingress.state[24].state != NORM ||
        ingress.state[28].state != NORM || ingress.state[29].state != AIS ||
        ingress.state[31].state != NORM ||
        ingress.state[32].state != NORM)
      fail("alarm script did not reach the planned states in the model");
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, 0, 0);
    check_egress_intact(receiver.frame_number - 2, "alarms, other paths");
    check_egress_recovered(20, receiver.frame_number - 2, "NDF path");
    check_egress_recovered(25, receiver.frame_number - 2, "NDF path with one flag bit wrong");
  endtask

  // A reset of the other domain reaches a port through a synchronizer on the port's clock. The resets fall
  // 1 ns after the bench's input delay, between two edges.
  localparam int LINE_RESET_READY_EDGES = 3;
  localparam int LINE_RESET_RELEASE_EDGES = 5;
  localparam int FABRIC_RESET_ONES_EDGES = 5;

  task automatic count_edges_to_ready_low();
    int edges;
    #1.5;
    edges = 0;
    while (fi_ready === 1'b1 && edges < 12) begin
      @(posedge fab_clk);
      #0.1;
      edges++;
    end
    $display("fi_ready fell at fab_clk edge %0d after line_rst_n", edges);
    if (edges != LINE_RESET_READY_EDGES)
      fail($sformatf("fi_ready fell at fab_clk edge %0d after line_rst_n fell between edges, expected %0d", edges,
                     LINE_RESET_READY_EDGES));
  endtask

  // The line reset clears the egress ports at once, not at the next line_clk edge
  function automatic bit egress_ports_zero();
    return tbo_data0 === '0 && tbo_data1 === '0 && tbo_j0 === 1'b0;
  endfunction

  task automatic check_egress_zero_in_line_reset();
    realtime next_edge;
    int edges;

    next_edge = line_edge_time + line_period;
    if (egress_ports_zero()) fail("egress ports already zero when line_rst_n fell");
    if (next_edge - $realtime < 2.5)
      fail($sformatf("line_rst_n fell %0.2f ns before a line_clk edge, too late to see the ports clear first",
                     next_edge - $realtime));
    #(next_edge - $realtime - 0.3);
    if (!egress_ports_zero())
      fail($sformatf("egress ports %08h %08h, tbo_j0 %b, 0.3 ns before the first line_clk edge after line_rst_n fell",
                     tbo_data0, tbo_data1, tbo_j0));

    edges = 0;
    forever begin
      @(posedge line_clk);
      #0.1;
      if (line_rst_n_in !== 1'b0) break;
      edges++;
      if (!egress_ports_zero()) begin
        fail($sformatf("egress ports %08h %08h, tbo_j0 %b, at line_clk edge %0d of the line reset", tbo_data0,
                       tbo_data1, tbo_j0, edges));
        break;
      end
    end
    $display("egress ports zero from the fall of line_rst_n through %0d line_clk edges", edges);
  endtask

  task automatic count_edges_to_all_ones();
    int edges;
    #1.5;
    edges = 0;
    while (!(tbo_data0 === '1 && tbo_data1 === '1) && edges < 12) begin
      @(posedge line_clk);
      #0.1;
      edges++;
    end
    $display("egress ports all-ones at line_clk edge %0d after fab_rst_n", edges);
    if (edges != FABRIC_RESET_ONES_EDGES)
      fail($sformatf("egress ports all-ones at line_clk edge %0d after fab_rst_n fell between edges, expected %0d",
                     edges, FABRIC_RESET_ONES_EDGES));
    for (int k = 1; k <= 8; k++) begin
      @(posedge line_clk);
      #0.1;
      if (tbo_data0 !== '1 || tbo_data1 !== '1) begin
        fail($sformatf("egress ports left all-ones %0d line_clk edges into the fabric reset", edges + k));
        break;
      end
    end
  endtask

  logic [31:0] kept_pg[2][PATHS];
  logic [63:0] kept_pi[2][PATHS];

  task automatic read_path_states(int index);
    for (int p = 0; p < PATHS; p++) begin
      logic [31:0] low;
      logic [31:0] high;
      ahb_read(12'h800 + 12'(4 * p), kept_pg[index][p]);
      ahb_read(12'h400 + 12'(8 * p), low);
      ahb_read(12'h404 + 12'(8 * p), high);
      kept_pi[index][p] = {high, low};
    end
  endtask

  // Path state is read twice while the fabric side holds or waits for a frame-start block
  task automatic check_kept_path_states(string what);
    read_path_states(0);
    read_path_states(1);
    for (int p = 0; p < PATHS; p++) begin
      pg_state_t s;
      s = pg_state_t'(kept_pg[0][p]);
      if (kept_pg[1][p] !== kept_pg[0][p] || kept_pi[1][p] !== kept_pi[0][p])
        fail($sformatf("%s: path %0d state changed, PG_STATE %08h then %08h, PI_STATE %016h then %016h", what, p,
                       kept_pg[0][p], kept_pg[1][p], kept_pi[0][p], kept_pi[1][p]));
      if ((kept_pi[0][p] & 64'hFFFFFFFF_FFFFFFE0) !== (64'(ingress.state[p]) & 64'hFFFFFFFF_FFFFFFE0))
        fail($sformatf("%s: PI_STATE[%0d] reads %016h, model %016h", what, p, kept_pi[0][p], ingress.state[p]));
      if (!s.run || s.force_ais || stores.unread(p, s.rd_count) < 1 || stores.unread(p, s.rd_count) > 4 ||
          16 * stores.unread(p, s.rd_count) - int'(s.rd_offset) < 2)
        fail($sformatf("%s: PG_STATE[%0d] reads %08h with write count %0d", what, p, kept_pg[0][p],
                       stores.write_count[p]));
    end
  endtask

  // Bench state that a fabric reset clears
  function automatic void forget_fabric_state(int resync_frame);
    fi_high_expected = 1'b0;
    sb_resync_old = 1'b0;
    sb_resync_frame = resync_frame;
    ingress.reset();
    for (int p = 0; p < PATHS; p++) begin
      decided_frame[p] = -1;
      delivered[p] = 0;
    end
    loop_queue = {};
    fi_state = 0;
    fo_in_cell = 1'b0;
    stores.clear();
  endfunction

  function automatic int cells_delivered();
    int total;
    total = 0;
    for (int e = 0; e < PATHS; e++) total += delivered[e];
    return total;
  endfunction

  // Every path is in AIS after a fabric reset until its store fills, so from the fifth line_clk edge
  // every byte but the unused overhead must be all-ones until a cell reaches a path again. A beat
  // taken before the design sees the reset is not counted.
  task automatic check_all_ones_until_cells(string what);
    int cells;
    int edges;
    int words;
    int wrong;
    int wrong_blocks;
    int last_block;
    #1.5;
    cells = cells_delivered();
    edges = 0;
    words = 0;
    wrong = 0;
    wrong_blocks = 0;
    last_block = -1;
    forever begin
      int row;
      int column;
      int position;
      int block;
      @(posedge line_clk);
      #0.1;
      if (cells_delivered() != cells) break;
      edges++;
      if (edges < FABRIC_RESET_ONES_EDGES || egress_word < 0 || egress_word >= FRAME_WORDS) continue;
      row = egress_word / ROW_WORDS;
      column = (egress_word % ROW_WORDS) / 12;
      position = position_of(row, column);
      if (position < 0 && !(row == 3 && column < 2)) continue;
      words++;
      if (tbo_data0 === '1 && tbo_data1 === '1) continue;

      // The first wrong word of each egress block is reported
      wrong++;
      block = (position < 0) ? 16 : position / 16;
      if (block != last_block) begin
        wrong_blocks++;
        if (wrong_blocks <= 4)
          fail($sformatf("%s: egress word %0d (row %0d column %0d, block %0d) is %08h %08h at line_clk edge %0d, before any cell reached a path",
                         what, egress_word, row, column, block, tbo_data0, tbo_data1, edges));
      end
      last_block = block;
    end
    $display("%s: %0d egress words checked over %0d line_clk edges, %0d not all-ones in %0d blocks", what, words, edges,
             wrong, wrong_blocks);
  endtask

  // Recovery of both sides, with STATUS and the counts
  task automatic check_resets_recovered(string what);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, -1, -1);
    check_read(REG_STATUS, 32'h3, 32'h00000303, $sformatf("STATUS %s", what));
    for (int p = 0; p < PATHS; p++) check_egress_recovered(p, receiver.frame_number - 2, what);
    for (int e = 0; e < PATHS; e++) begin
      if (receiver.bad[e] + receiver.protocol[e] + receiver.seq_skips[e] != 0)
        fail($sformatf("%s: egress path %0d fails after recovery", what, e));
    end
  endtask

  // fi_ready falls and rises again after a line reset that no fab_clk edge sees
  task automatic count_ready_edges_in_short_line_reset();
    int low_from;
    int high_from;
    low_from = 0;
    high_from = 0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge fab_clk);
      #0.1;
      if (low_from == 0 && fi_ready !== 1'b1) low_from = edge_number;
      else if (low_from > 0 && high_from == 0 && fi_ready === 1'b1) high_from = edge_number;
    end
    if (low_from == 0) begin
      fail("fi_ready stayed high through 12 fab_clk edges after a line reset between two of them");
    end else begin
      $display("fi_ready low from fab_clk edge %0d to edge %0d after the short line reset", low_from, high_from);
      if (low_from != LINE_RESET_READY_EDGES || high_from != LINE_RESET_RELEASE_EDGES)
        fail($sformatf("fi_ready fell at fab_clk edge %0d and rose at edge %0d after a short line reset, expected %0d and %0d",
                       low_from, high_from, LINE_RESET_READY_EDGES, LINE_RESET_RELEASE_EDGES));
    end
  endtask

  // Cells of the block being read may still drain. Any other cell must wait for block 0 of the next
  // frame, which the line side writes after its tbi_j0.
  task automatic watch_fo_after_short_line_reset(int next_frame, int block);
    forever begin
      @(posedge fab_clk);
      if (fo_valid === 1'b1 && fo_ready === 1'b1 && fo_last === 1'b0 && fo_tag[15:10] != 6'(block)) begin
        if (frames_started < next_frame + 1 ||
            (frames_started == next_frame + 1 && blocks_complete_before(word_index) < 1))
          fail($sformatf("cell for path %0d tagged block %0d left fo_ after the short line reset, before block 0 of frame %0d was written",
                         fo_tag[22:16], fo_tag[15:10], next_frame));
        break;
      end
    end
  endtask

  // Fabric reset of 7.9 ns between two line_clk edges, with payload on the egress ports. No fo_ cell
  // is half taken, so that the port assertions see no cell cut by a reset they cannot sample.
  task automatic short_fabric_reset(int frame);
    logic [31:0] data;
    int discards;
    int value;

    wait_block(frame, 13);
    forever begin
      int column;
      @(posedge line_clk);
      #1.5;
      column = (egress_word % ROW_WORDS) / 12;
      if (column >= 3 && column <= 80 && !fo_in_cell) break;
    end
    $display("short fabric reset %0.2f ns after a line_clk edge, egress word %0d", $realtime - line_edge_time + 1.0,
             egress_word);
    discards = discards_taken;
    fab_rst_n = 1'b0;
    fork
      count_edges_to_all_ones();
      check_all_ones_until_cells("short fabric reset");
    join_none
    forget_fabric_state(frame + 1);
    receiver.tolerant = 1'b1;
    fi_low_cycles = 250;
    #7.9;
    fab_rst_n = 1'b1;

    wait_init();
    repeat (4) @(posedge fab_clk);
    fi_high_expected = 1'b1;
    ahb_access(REG_ID, 1'b0, 3'd2, 32'd0, data);
    if (data !== CHIP_ID) fail($sformatf("ID read after the short fabric reset reads %08h", data));
    check_read(REG_STATUS, 32'h1, 32'h00001F03, "STATUS after the short fabric reset");
    check_pi_state(6, 64'hFFFFFFFF_FFFFFFE0, "interpreter state after the short fabric reset");
    check_read(12'h800 + 12'(4 * 7), 32'd0, 32'hFFFFFFC0, "generator state after the short fabric reset");

    // Paths set up again, with the cells already tagged by default sent to egress path 127
    wait_block(frame + 1, 6);
    for (int p = 0; p < PATHS; p++) begin
      pre_write_state[p] = ingress.state[p];
      pre_write_until[p] = (frame + 1) * 64 + 20;
    end
    configure_paths();
    if (frames_started != frame + 2) fail("reconfiguration after the short fabric reset ran into the next frame");
    wait_block(frame + 1, 24);
    read_register(REG_EGR_DISCARD, value);
    if (value == 0 || value != discards_taken - discards)
      fail($sformatf("EGR_DISCARD_COUNT %0d after the short fabric reset, %0d cells taken for path 127", value,
                     discards_taken - discards));
    ahb_write(REG_EGR_DISCARD, 32'h0);
    ahb_write(REG_STATUS, 32'h200);

    wait_frame(frame + 2);
    receiver.tolerant = 1'b0;
    for (int p = 0; p < PATHS; p++) excuse(p, receiver.frame_number + 1);
    wait_frame(frame + 5);
    check_resets_recovered("after the short fabric reset");
  endtask

  // Line reset of 5.8 ns between two fab_clk edges, with the ingress reader inside block 20. It ends
  // before tbi_j0 of the next frame, which the line side then waits for.
  task automatic short_line_reset(int frame);
    int drops;
    int value;
    int checked;

    read_register(REG_ING_DROP, drops);
    while (!(sb_index < frames.size() && frames[sb_index].number == frame && sb_block == 20 && sb_order >= 40))
      @(posedge fab_clk);
    @(posedge fab_clk);
    #0.5;
    $display("short line reset with the ingress reader at cell %0d of block 20 of frame %0d", sb_order, frame);
    line_rst_n = 1'b0;
    fi_high_expected = 1'b0;
    receiver.tolerant = 1'b1;
    sb_resync_old = 1'b1;
    sb_resync_frame = frame + 1;
    checked = sb_checked;
    fork
      count_ready_edges_in_short_line_reset();
      watch_fo_after_short_line_reset(frame + 1, 20);
    join_none
    #5.8;
    line_rst_n = 1'b1;
    repeat (12) @(posedge fab_clk);
    fi_high_expected = 1'b1;

    // The generator may produce one block after the hold, so path state is read once that is done
    repeat (600) @(posedge fab_clk);
    check_kept_path_states("short line reset");

    wait_block(frame + 1, 4);
    if (sb_checked == checked || sb_resync_frame >= 0)
      fail($sformatf("no cells of frame %0d after the short line reset", frame + 1));
    read_register(REG_ING_DROP, value);
    if (value != drops) fail($sformatf("ING_DROP_COUNT %0d after the short line reset, %0d before", value, drops));

    wait_frame(frame + 2);
    receiver.tolerant = 1'b0;
    for (int p = 0; p < PATHS; p++) excuse(p, receiver.frame_number + 1);
    wait_frame(frame + 5);
    check_resets_recovered("after the short line reset");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int tag_path;
    int value;

    // Line reset in mid-frame, while the second beat of a cell waits on fo_ with fo_ready low. The
    // reset is released so that tbi_j0 falls on the first edge that samples.
    wait_block(1, 12);
    hold_second_beat = 1'b1;
    while (hold_ready_cycles == 0) @(posedge fab_clk);
    while (!(fo_valid === 1'b1 && fo_last === 1'b1)) begin
      if (hold_ready_cycles < 30) begin
        fail("no second beat offered after a first beat was taken");
        break;
      end
      @(posedge fab_clk);
    end

    // The fall also lands between line_clk edges, with payload on the egress ports
    #3.3;
    while (line_edge_time + line_period - $realtime < 4.0 || (tbo_data0 === '0 && tbo_data1 === '0)) begin
      if (hold_ready_cycles < 20) break;
      @(posedge fab_clk);
      #3.3;
    end
    $display("line reset with the second beat of a cell for path %0d waiting on fo_, %0.2f ns after a line_clk edge",
             fo_first_tag[22:16], $realtime - line_edge_time);
    line_rst_n = 1'b0;
    fi_high_expected = 1'b0;

    fork
      count_edges_to_ready_low();
      check_egress_zero_in_line_reset();
    join_none
    repeat (12) @(posedge fab_clk);
    fi_low_cycles = 100;
    egress_timing_checked = 1'b0;
    receiver.tolerant = 1'b1;
    sb_resync_old = 1'b1;
    sb_resync_frame = 2;
    while (hold_ready_cycles > 0) @(posedge fab_clk);
    repeat (4) @(posedge fab_clk);
    if (fo_in_cell) fail("the cell cut by the line reset never finished");
    repeat (200) @(posedge line_clk);

    // Path state is kept through a line reset alone
    check_kept_path_states("line reset");
    release_line_at_frame = 1'b1;
    while (frames_started < 3) @(block_event);
    @(posedge fab_clk);
    ahb_access(REG_ID, 1'b0, 3'd2, 32'd0, data);
    if (data !== CHIP_ID || ahb_last_waits != 0) fail("ID read after the line reset");
    repeat (20) @(posedge fab_clk);
    fi_high_expected = 1'b1;

    // Fabric reset in mid-frame, with the egress ports in the payload columns of a row
    wait_block(3, 10);
    while ((egress_word % ROW_WORDS) / 12 < 3 || (egress_word % ROW_WORDS) / 12 > 80) @(posedge line_clk);
    #2.7;
    fab_rst_n = 1'b0;
    fork
      count_edges_to_all_ones();
      check_all_ones_until_cells("fabric reset");
    join_none
    forget_fabric_state(4);
    fi_low_cycles = 20;
    repeat (20) @(posedge fab_clk);

    // A connection tag write with its address phase at the first edge at which fab_rst_n is high.
    // Its data phase waits for the reset to end and the state SRAMs to initialize, and it must land.
    tag_path = 7;
    fab_rst_n <= 1'b1;
    fi_low_cycles = 200;
    ahb_write(12'h406 + 12'(8 * tag_path), {conn_tag_of(tag_path, 1'b0), 16'h0}, 3'd1);
    if (ahb_last_address_waits != 0) fail("ahb_hreadyout low at the first edge after the fabric reset");
    if (ahb_last_waits == 0) fail("a window write taken in the first cycle after reset did not wait");
    $display("window write started in the first cycle after the fabric reset: %0d wait states", ahb_last_waits);
    check_read(12'h404 + 12'(8 * tag_path), {conn_tag_of(tag_path, 1'b0), 16'h0}, 32'hFFFF0000,
               "connection tag written in the first cycle after the fabric reset");
    ahb_access(REG_ID, 1'b0, 3'd2, 32'd0, data);
    if (data !== CHIP_ID || ahb_last_waits != 0) fail($sformatf("ID read after the fabric reset reads %08h", data));
    check_pi_state(6, 64'hFFFFFFFF_FFFFFFE0, "interpreter state after the fabric reset");
    check_pi_state(tag_path, 64'hFFFFFFFF_FFFFFFE0, "interpreter state after a write taken during reset release");
    check_read(12'h800 + 12'(4 * 7), 32'd0, 32'hFFFFFFC0, "generator state after the fabric reset");
    check_read(REG_STATUS, 32'h1, 32'h00001F03, "STATUS after the fabric reset");
    fi_high_expected = 1'b1;

    // Paths not set up send their cells to egress path 127, where they are discarded and counted
    wait_block(4, 6);
    for (int p = 0; p < PATHS; p++) begin
      pre_write_state[p] = ingress.state[p];
      pre_write_until[p] = 4 * 64 + 20;
    end
    configure_paths();
    if (frames_started != 5) fail("reconfiguration after the fabric reset ran into the next frame");
    wait_block(4, 24);
    read_register(REG_EGR_DISCARD, value);
    $display("cells with the default connection tag: %0d sent, %0d taken at egress, EGR_DISCARD_COUNT %0d",
             default_tag_cells, discards_taken, value);
    if (default_tag_cells < 4 * (PATHS - 1)) fail($sformatf("only %0d cells left with the default connection tag",
                                                            default_tag_cells));
    if (value != discards_taken || value != default_tag_cells)
      fail($sformatf("EGR_DISCARD_COUNT %0d after %0d cells with the default connection tag", value, default_tag_cells));
    check_read(REG_STATUS, 32'h201, 32'h00000201, "STATUS after the default connection tags");
    ahb_write(REG_EGR_DISCARD, 32'h0);
    ahb_write(REG_STATUS, 32'h200);

    // Both sides must come back
    wait_frame(6);
    egress_timing_checked = 1'b1;
    receiver.tolerant = 1'b0;
    for (int p = 0; p < PATHS; p++) excuse(p, receiver.frame_number + 2);
    wait_frame(9);
    check_resets_recovered("after both resets");

    // Resets that no edge of the other clock sees. In block 20 of frame 9 the writer's count of
    // written blocks stands at 2 and the reader's at 1, both counted from frame 4 after the fabric
    // reset. At a written count of 0 a hold that misses the reset would show nothing. In block 13 of
    // frame 14 the line reader has started 3 blocks modulo 4 since the short line reset, so a cleared
    // completed count without a hold would read as a written block at its next block start.
    short_line_reset(9);
    short_fabric_reset(14);

    release_line_in_test_mode();
  endtask

  // In test mode the reset synchronizer passes line_rst_n straight through, so the line logic leaves reset as
  // it rises. The hold synchronizer is still cleared by line_rst_n and releases at the second line_clk edge,
  // so a tbi_j0 at that edge is refused and the line side waits for the next one.
  task automatic release_line_in_test_mode();
    int frame;
    int refused;
    int checked;

    // Line reset late in a frame, between edges, with payload on the egress ports
    frame = frames_started - 1;
    if (word_index > 40 * BLOCK_WORDS) frame++;
    wait_block(frame, 44);
    do @(negedge line_clk); while (tbo_data0 === '0 && tbo_data1 === '0);
    line_rst_n = 1'b0;
    fi_high_expected = 1'b0;
    egress_timing_checked = 1'b0;
    receiver.tolerant = 1'b1;
    fork
      check_egress_zero_in_line_reset();
    join_none
    refused = frames_started;
    sb_resync_old = 1'b1;
    sb_resync_frame = refused + 1;
    repeat (4) @(posedge line_clk);
    test_mode = 1'b1;

    // Released so that tbi_j0 of the next frame comes at the second edge
    tbi_j0_at_second_edge = 1'b1;
    release_line_at_frame = 1'b1;
    while (line_rst_n !== 1'b1) @(posedge line_clk);
    checked = sb_checked;
    repeat (3) @(posedge line_clk);
    test_mode = 1'b0;
    $display("line reset released in test mode, tbi_j0 of frame %0d at the second line_clk edge", refused);

    // Nothing of the refused frame reaches fo_, and the next frame is read from block 0
    for (int cycle = 1; cycle <= 900; cycle++) begin
      @(posedge fab_clk);
      if (fo_valid === 1'b1) begin
        fail($sformatf("fo_valid high %0d fab_clk cycles after a test mode line reset whose tbi_j0 came at the second line_clk edge",
                       cycle));
        break;
      end
    end
    wait_block(refused + 1, 4);
    if (sb_checked == checked || sb_resync_frame >= 0)
      fail($sformatf("no cells of frame %0d after the line reset released in test mode", refused + 1));
    $display("%0d cells of frame %0d checked after the test mode release", sb_checked - checked, refused + 1);
  endtask

  // The pulse at the old place is left out, and the first pulse at the new
  // place cuts the egress frame under way
  function automatic void request_egress_move(int phase);
    cuts_before_move = egress_cuts;
    fp_move_to = DEFAULT_FP_WORD + phase;
  endfunction

  // Returns the number of the first whole egress frame after the cut. The cut
  // moves J1 on every path and makes some paths underflow once, so that frame
  // and the next are excused.
  task automatic wait_egress_cut(int phase, output int first_frame);
    int guard;
    guard = 0;
    while (egress_cuts == cuts_before_move && guard < 2 * FRAME_WORDS) begin
      guard++;
      @(posedge line_clk);
    end
    first_frame = receiver.frame_number;
    if (egress_cuts == cuts_before_move)
      fail($sformatf("tbo_fp moved to %0d words did not restart the egress frame", phase));
    for (int p = 0; p < PATHS; p++) excuse(p, first_frame + 1);
    $display("tbo_fp moved to %0d words after its usual place, before egress frame %0d", phase, first_frame);
  endtask

  // Counts cleared once the paths have settled, generator visits followed
  // against the model, then every path intact and in step with the generator.
  // The next move, if any, is asked for as the last frame ends.
  task automatic check_egress_phase(int phase, int settled_frame, int next_phase);
    int value;
    string what;
    what = $sformatf("phase %0d", phase);
    while (receiver.frame_number < settled_frame) @(block_event);
    read_register(REG_EGR_UNDERFLOW, value);
    $display("phase %0d: %0d underflows before egress frame %0d", phase, value, settled_frame);
    ahb_write(REG_EGR_UNDERFLOW, 32'h0);
    ahb_write(REG_STATUS, 32'h0C00);
    underflow_baseline = 0;
    follow_until(settled_frame + 2, what, next_phase);
    check_counters(0, 0, 0, 0);
    check_status(32'h3, $sformatf("STATUS at phase %0d", phase));
    check_egress_intact(settled_frame + 1, what);
  endtask

  task automatic test_j0move();
    int phases[4] = '{200, 470, 740, 1010};
    int first_frame;

    // The run starts at 392 - J0MOVE_LEAD words, and the first move, back to 200 words, comes
    // J0MOVE_LEAD words after the old frame started block 48 (word 9528). The new frame then needs
    // block 0 while the generator is still producing it, so block 0 must go out as all-ones. The
    // header number matches here, and only the completed-block count tells that it was not written.
    unwritten_after_cut = 1'b1;
    unwritten_words = 0;
    unwritten_wrong = 0;
    request_egress_move(phases[0]);
    wait_egress_cut(phases[0], first_frame);
    while (unwritten_block0) @(posedge line_clk);
    unwritten_after_cut = 1'b0;
    $display("block 0 after the cut: %0d of %0d words all-ones", unwritten_words - unwritten_wrong, unwritten_words);
    if (unwritten_words != 192 || unwritten_wrong != 0)
      fail($sformatf("block 0 of the frame started while it was produced: %0d of %0d words not all-ones",
                     unwritten_wrong, unwritten_words));

    // Then on by a quarter of a row each time
    foreach (phases[i]) begin
      check_egress_phase(phases[i], first_frame + 1, (i < 3) ? phases[i + 1] : -1);
      if (i < 3) wait_egress_cut(phases[i + 1], first_frame);
    end
    if (low_fill_misses > 0) fail($sformatf("low_fill differed from the model at %0d visits", low_fill_misses));

    // tbi_j0 moved to mid-frame, in the ingress frame under way if it is still a block short of the word
    move_word = 30 * BLOCK_WORDS + 100;
    move_frame = (word_index < move_word - BLOCK_WORDS) ? line_frame.number : line_frame.number + 1;
    for (int p = 0; p < PATHS; p++) excuse(p, move_frame + 3);
    frames_to_run = move_frame + 6;
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, -1, -1);
    for (int p = 0; p < PATHS; p++) check_egress_recovered(p, receiver.frame_number - 2, "after the moved tbi_j0");
  endtask

  task automatic test_stall_under();
    stall_length = 80;
    for (int p = 0; p < PATHS; p++) excuse(p, 2);
    for (int p = 0; p < PATHS; p++) excused_path[p] = 1'b0;
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, 0, 0);
    check_egress_intact(receiver.frame_number - 2, "stall of 80 cycles");
    check_row_blocks(3, receiver.frame_number - 2, "stall of 80 cycles");
  endtask

  task automatic test_stall_over();
    int value;
    logic [31:0] status;
    for (int p = 0; p < PATHS; p++) excuse(p, 3);
    wait_frame(1);
    stall_length = 130;
    sb_allow_drop = 1'b1;
    wait_frame(2);
    stall_length = 0;
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    for (int p = 0; p < PATHS; p++) check_egress_recovered(p, receiver.frame_number - 2, "after the long stalls");
    read_register(REG_ING_DROP, value);
    $display("cells dropped: %0d seen, ING_DROP_COUNT %0d", sb_dropped, value);
    if (sb_dropped == 0) fail("a stall of 130 cycles dropped no cells");
    if (value != sb_dropped) fail($sformatf("ING_DROP_COUNT %0d, the scoreboard missed %0d cells", value, sb_dropped));
    ahb_read(REG_STATUS, status);
    if (status[8] !== 1'b1) fail("STATUS ING_DROP not set");
    ahb_write(REG_STATUS, 32'h100);
    check_read(REG_STATUS, 32'h0, 32'h100, "ING_DROP after write one to clear");
    ahb_write(REG_ING_DROP, 32'h0);
    check_read(REG_ING_DROP, 32'h0, 32'hFFFF, "ING_DROP_COUNT after clearing");
    stall_at_block16_margin();
  endtask

  // After the drops above, group 11 of every block goes into bank 0. Holding fo_ready low from the second beat
  // of the 79th cell of block 16 stops the reader with the last beat of bank 0 still waiting, so group 11 is read
  // as that beat leaves. For 89 cycles the design commits group 11 one cycle before the writer overruns the
  // block, and 90 cycles drop the group. This is the design's own margin, above the 80 cycles of the plan, so it
  // must be measured again whenever the ingress timing changes.
  task automatic stall_at_block16_margin();
    int frame;
    int seen;
    int dropped_before;
    int value;
    logic [31:0] status;

    frame = frames_started + 1;
    dropped_before = sb_dropped;
    wait_block(frame, 10);
    seen = 0;
    while (seen < 78) begin
      @(posedge fab_clk);
      if (fo_valid === 1'b1 && fo_ready === 1'b1 && fo_last === 1'b1 && fo_tag[15:10] == 6'd16) seen++;
    end
    hold_second_beat = 1'b1;
    wait (hold_ready_cycles > 0);
    hold_ready_cycles += 89 - 60;

    repeat (600) @(posedge fab_clk);
    read_register(REG_ING_DROP, value);
    $display("stall of 89 cycles in block 16 of frame %0d: ING_DROP_COUNT %0d", frame, value);
    if (value != 0) fail($sformatf("a stall of 89 cycles in block 16 dropped %0d cells", value));
    if (sb_dropped != dropped_before) fail("cells missing after a stall of 89 cycles in block 16");
    ahb_read(REG_STATUS, status);
    if (status[8] !== 1'b0) fail("STATUS ING_DROP set by a stall of 89 cycles in block 16");
  endtask

  // Four egress paths each get a lone second beat after their next cell. Its tag names the same path, another
  // path, path 100, and another path after an idle cycle.
  localparam int TRAILER_SOURCES[4] = '{1, 2, 3, 4};
  localparam int TRAILER_TARGETS[4] = '{1, 5, -1, 6};
  localparam int TRAILER_GAPS[4] = '{0, 0, 0, 1};
  int trailer_discards;
  int trailer_lone_before;

  task automatic arm_lone_second_beats();
    wait_block(1, 30);
    trailer_discards = discards_taken;
    trailer_lone_before = stores.lone_seconds;
    for (int i = 0; i < 4; i++) begin
      int e;
      int q;
      e = egress_of[TRAILER_SOURCES[i]];
      q = (TRAILER_TARGETS[i] < 0) ? 100 : egress_of[TRAILER_TARGETS[i]];
      trailer_paths.push_back(e);
      trailer_other.push_back(q);
      trailer_gap[e] = TRAILER_GAPS[i];
      trailer_data[e] = {8'hD0 + 8'(i), 56'h5A_A5_3C_C3_69_96_0F};
      trailer_tag[e] = {9'h0, 7'(q), 6'd9, 8'h00, 2'b00};
      trailer_armed[e] = 1'b1;
    end
    trailer_scan_frames = 3;
  endtask

  task automatic check_lone_second_beats();
    while (trailer_scan_frames > 0) @(block_event);
    foreach (trailer_paths[i]) begin
      int e;
      string when;
      e = trailer_paths[i];
      when = (TRAILER_GAPS[i] == 0) ? "right after" : "one idle cycle after";
      $display("lone second beat for path %0d %s a cell of egress path %0d: cell sent whole %0d times, lone beat bytes sent %0d times",
               trailer_other[i], when, e, trailer_whole[e], trailer_stray[e]);
      if (trailer_cycle[e] < 0) begin
        fail($sformatf("no lone second beat sent after a cell of egress path %0d", e));
        continue;
      end
      if (trailer_whole[e] != 1)
        fail($sformatf("egress path %0d sent the cell before a lone second beat for path %0d whole %0d times", e,
                       trailer_other[i], trailer_whole[e]));
      if (trailer_stray[e] != 0)
        fail($sformatf("the bytes of a lone second beat for path %0d %s a cell of path %0d were sent %0d times",
                       trailer_other[i], when, e, trailer_stray[e]));
      check_generator_state(e, "after a lone second beat");
      if (trailer_other[i] != e && trailer_other[i] < PATHS)
        check_generator_state(trailer_other[i], "after a lone second beat for this path");
    end
    if (stores.lone_seconds - trailer_lone_before != 4)
      fail($sformatf("%0d lone second beats taken, expected 4", stores.lone_seconds - trailer_lone_before));
  endtask

  task automatic test_store();
    int underflow;
    int overflow;
    logic [31:0] status;
    arm_lone_second_beats();
    repeat_egress = egress_of[40];
    for (int i = 0; i < 3; i++) begin
      int path;
      path = 40 + i;
      hold_cells[egress_of[path]] = (i == 0) ? 6 : (i == 1 ? 2 : 1);
      hold_from_frame[egress_of[path]] = event_frame;
      excuse(path, event_frame + 3);
    end
    wait_frame(event_frame + 2);
    read_register(REG_EGR_UNDERFLOW, underflow);
    read_register(REG_EGR_OVERFLOW, overflow);
    $display("store: %0d underflows, %0d overflows", underflow, overflow);
    if (overflow != 1) fail($sformatf("EGR_OVERFLOW_COUNT %0d after one burst of six cells", overflow));
    underflow -= underflow_baseline;

    // Only the six held cells empty a store, for four visits give or take one
    if (underflow < 3 || underflow > 5)
      fail($sformatf("EGR_UNDERFLOW_COUNT %0d after holding 6, 2 and 1 cells", underflow));
    ahb_read(REG_STATUS, status);
    if (status[11:10] !== 2'b11) fail($sformatf("STATUS %08h lacks the underflow and overflow bits", status));
    ahb_write(REG_STATUS, 32'h0C00);
    check_read(REG_STATUS, 32'h0, 32'h0C00, "store bits after write one to clear");
    ahb_write(REG_EGR_UNDERFLOW, 32'h0);
    ahb_write(REG_EGR_OVERFLOW, 32'h0);
    underflow_baseline = 0;
    check_read(REG_EGR_UNDERFLOW, 32'h0, 32'hFFFF, "EGR_UNDERFLOW_COUNT after clearing");
    wait_frame(event_frame + 3);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, 0, 0);
    check_status(32'h3, "STATUS after recovery");
    check_lone_second_beats();

    // Path 40 is the only one that underflows, and each underflow sends the last cell read once more
    $display("store: %0d output blocks repeat cell %0d of egress path %0d", repeat_blocks, repeat_cell, repeat_egress);
    if (repeat_blocks != underflow)
      fail($sformatf("%0d output blocks repeat a stored cell after %0d underflows", repeat_blocks, underflow));
    check_egress_intact(receiver.frame_number - 2, "store, other paths");
    for (int i = 0; i < 3; i++) check_egress_recovered(40 + i, receiver.frame_number - 2, "store recovery");
    overload_store();
    lone_first_beats();
    check_overflow_recovery();
  endtask

  // Ingress path 61 set to the egress path of path 60 for ten blocks, as when software moves a
  // connection before it has moved the old one away. The overloaded store overflows, path 61's own
  // egress path runs dry, the other paths keep their bytes and fi_ready stays high throughout.
  task automatic overload_store();
    int moved;
    int kept;
    int extra;
    int overflow;
    int underflow;
    logic [31:0] status;
    kept = 60;
    moved = 61;
    excuse(kept, frames_to_run);
    excuse(moved, frames_to_run);
    wait_block(event_frame + 3, 20);
    old_conn_tag[moved] = conn_tag_of(moved, 1'b0);
    old_conn_until[moved] = (event_frame + 3) * 64 + 23;
    ahb_write(12'h406 + 12'(8 * moved), {conn_tag_of(kept, 1'b0), 16'h0}, 3'd1);
    wait_block(event_frame + 3, 30);
    old_conn_tag[moved] = conn_tag_of(kept, 1'b0);
    old_conn_until[moved] = (event_frame + 3) * 64 + 33;
    ahb_write(12'h406 + 12'(8 * moved), {conn_tag_of(moved, 1'b0), 16'h0}, 3'd1);
    wait_block(event_frame + 3, 36);
    extra = redirected_cells;
    read_register(REG_EGR_OVERFLOW, overflow);
    read_register(REG_EGR_UNDERFLOW, underflow);
    $display("overload: %0d extra cells for egress path %0d, %0d overflows, %0d underflows", extra,
             egress_of[kept], overflow, underflow - underflow_baseline);

    // Two cells a block against one read a block fill the store every second block
    if (extra < 8 || extra > 12) fail($sformatf("%0d cells of path %0d reached egress path %0d", extra, moved,
                                                egress_of[kept]));
    if (overflow < extra / 2 - 1 || overflow > extra / 2 + 1)
      fail($sformatf("EGR_OVERFLOW_COUNT %0d after %0d extra cells for one path", overflow, extra));
    ahb_read(REG_STATUS, status);
    if (status[11] !== 1'b1) fail("STATUS EGR_OVERFLOW not set by the overloaded path");
    ahb_write(REG_STATUS, 32'h0C00);
    ahb_write(REG_EGR_OVERFLOW, 32'h0);
    ahb_write(REG_EGR_UNDERFLOW, 32'h0);
    underflow_baseline = 0;

    // Sixteen cells a block for one path, then bursts of extra cells between two visits
    sixteen_to_one();
    overflow_bursts();
    wait_frame(event_frame + 6);
    ahb_write(REG_STATUS, 32'h0C00);
    ahb_write(REG_EGR_OVERFLOW, 32'h0);
    ahb_write(REG_EGR_UNDERFLOW, 32'h0);

    // Both paths come back once the tag is set back, and no other path notices
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, 0, 0);
    check_egress_intact(receiver.frame_number - 2, "overload, other paths");
    check_egress_recovered(kept, receiver.frame_number - 2, "overloaded egress path");
    check_egress_recovered(moved, receiver.frame_number - 2, "egress path left without cells");
  endtask

  // Sixteen ingress paths tagged to one egress path. Every visit then finds sixteen cells more than the
  // last, which must count as an overflow each time, however the write count wraps.
  localparam int CROWD_SOURCES[16] = '{50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 62, 63, 64, 65, 66, 67};
  localparam int CROWD_VISITS = 8;

  task automatic sixteen_to_one();
    int target;
    int overflow;
    int recentred;
    int frame;
    logic [31:0] data;
    pg_state_t s;
    target = egress_of[CROWD_SOURCES[0]];
    frame = event_frame + 4;
    foreach (CROWD_SOURCES[i]) excuse(CROWD_SOURCES[i], frames_to_run + 8);
    wait_block(frame, 2);
    for (int i = 1; i < 16; i++) begin
      int path;
      path = CROWD_SOURCES[i];
      old_conn_tag[path] = conn_tag_of(path, 1'b0);
      old_conn_until[path] = frame * 64 + 8;
      ahb_write(12'h406 + 12'(8 * path), {conn_tag_of(CROWD_SOURCES[0], 1'b0), 16'h0}, 3'd1);
    end

    // Visits counted from the end of one block's production to the end of another's
    wait_block(frame, 8);
    wait_generator_idle();
    ahb_write(REG_EGR_OVERFLOW, 32'h0);
    recentred = 0;
    for (int v = 0; v < CROWD_VISITS; v++) begin
      wait_generator_idle();
      ahb_read(12'h800 + 12'(4 * target), data);
      s = pg_state_t'(data);
      if (s.run && s.rd_offset == 4'd8) recentred++;
    end
    read_register(REG_EGR_OVERFLOW, overflow);
    $display("sixteen ingress paths to egress path %0d: %0d overflows in %0d visits, read offset 8 after %0d of them",
             target, overflow, CROWD_VISITS, recentred);
    if (overflow != CROWD_VISITS)
      fail($sformatf("sixteen cells a block for egress path %0d: EGR_OVERFLOW_COUNT %0d after %0d visits", target,
                     overflow, CROWD_VISITS));
    if (recentred != CROWD_VISITS)
      fail($sformatf("sixteen cells a block for egress path %0d: recentred at %0d of %0d visits", target, recentred,
                     CROWD_VISITS));

    for (int i = 1; i < 16; i++) begin
      int path;
      path = CROWD_SOURCES[i];
      old_conn_tag[path] = conn_tag_of(CROWD_SOURCES[0], 1'b0);
      old_conn_until[path] = frame * 64 + 64;
      ahb_write(12'h406 + 12'(8 * path), {conn_tag_of(path, 1'b0), 16'h0}, 3'd1);
    end
  endtask

  // Extra cells for one path, sent back to back once the fabric has gone quiet after a block's production.
  // The paths come last in the generator's order, so each burst ends before the path's next visit.
  localparam int BURST_PATHS[4] = '{95, 94, 93, 92};
  localparam int BURST_CELLS[4] = '{32, 5, 16, 17};

  task automatic overflow_bursts();
    for (int i = 0; i < 4; i++) excuse_egress(BURST_PATHS[i], frames_to_run + 8);
    wait_block(event_frame + 5, 4);
    for (int i = 0; i < 4; i++) begin
      int e;
      int overflow;
      int quiet;
      logic [31:0] data;
      pg_state_t s;
      e = BURST_PATHS[i];
      wait_generator_idle();
      if (produced_block(egress_word) >= 14 && produced_block(egress_word) <= 16) wait_generator_idle();
      ahb_write(REG_EGR_OVERFLOW, 32'h0);
      quiet = 0;
      for (int guard = 0; guard < 150 && quiet < 8; guard++) begin
        @(posedge fab_clk);
        quiet = (fo_valid !== 1'b1 && fi_state == 0 && loop_queue.size() == 0) ? quiet + 1 : 0;
      end
      burst_first[e] = -1;
      for (int c = 0; c < BURST_CELLS[i]; c++) begin
        fabric_cell_t x;
        x = lone_cell(e, {$urandom, $urandom}, {$urandom, $urandom}, 1'b0);
        x.tag[15:10] = BURST_MARK;
        extra_queue.push_back(x);
      end
      wait_generator_idle();
      read_register(REG_EGR_OVERFLOW, overflow);
      ahb_read(12'h800 + 12'(4 * e), data);
      s = pg_state_t'(data);
      $display("%0d extra cells for egress path %0d in %0d cycles: %0d overflows, PG_STATE %08h, %0d cells unread by the model",
               BURST_CELLS[i], e, burst_last[e] - burst_first[e] + 1, overflow, data, stores.unread(e, s.rd_count));
      if (overflow != 1)
        fail($sformatf("%0d extra cells for egress path %0d between two visits: EGR_OVERFLOW_COUNT %0d, expected 1",
                       BURST_CELLS[i], e, overflow));
      if (!s.run || s.aligned || s.rd_offset != 4'd8 || stores.unread(e, s.rd_count) < 2 || stores.unread(e, s.rd_count) > 3)
        fail($sformatf("%0d extra cells for egress path %0d between two visits: PG_STATE %08h with write count %0d, not recentred",
                       BURST_CELLS[i], e, data, stores.write_count[e]));
    end
  endtask

  // Every path of these runs finds J1 again and comes back
  task automatic check_overflow_recovery();
    logic [31:0] data;
    foreach (CROWD_SOURCES[i]) check_egress_recovered(CROWD_SOURCES[i], receiver.frame_number - 2, "after sixteen paths to one");
    foreach (BURST_PATHS[i]) begin
      pg_state_t s;
      check_egress_recovered(receiver.source_path[BURST_PATHS[i]], receiver.frame_number - 2, "after a burst of extra cells");
      ahb_read(12'h800 + 12'(4 * BURST_PATHS[i]), data);
      s = pg_state_t'(data);
      if (!s.run || !s.aligned || s.ais) fail($sformatf("PG_STATE[%0d] reads %08h after a burst of extra cells", BURST_PATHS[i], data));
    end
  endtask

  // Lone first beats (design review DR-28). Two paths have their read position
  // set back by AHB to byte 0 of the fourth cell before the write count, so
  // each store holds exactly four unread cells and the next write slot is the
  // oldest, with all of it still to be read. Each then gets a lone first beat,
  // as a sender reset between the two beats of a cell leaves it. The first
  // path is read before any further cell comes, and the second gets a
  // complete fifth cell before its visit, which is one overflow.
  localparam logic [63:0] LONE_BEAT = 64'hD2_8D_28_D2_8D_28_D2_8D;
  localparam logic [127:0] FIFTH_CELL = 128'h5F_5F_5F_5F_5F_5F_5F_5F_F5_F5_F5_F5_F5_F5_F5_F5;

  function automatic fabric_cell_t lone_cell(int e, logic [63:0] beat0, logic [63:0] beat1, bit lone);
    fabric_cell_t c;
    c.beat0 = beat0;
    c.beat1 = beat1;
    c.tag = {9'h0, 7'(e), 6'd0, 8'h00, 2'b00};
    c.ready_cycle = fab_cycle;
    c.lone = lone;
    return c;
  endfunction

  // Output blocks of a path in the frame just received that carry a whole
  // cell, and places where the lone beat's bytes appear
  function automatic void scan_lone(int e, logic [127:0] expected, inout int whole, inout int lone);
    for (int k = 0; k < CELLS; k++) begin
      logic [127:0] block;
      logic [127:0] mask;
      mask = (k == 16) ? {120'hFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF, 8'h00} : '1;
      for (int i = 0; i < 16; i++) begin
        int position;
        position = (k == 16 && i >= 5) ? 16 * k + i + 1 : 16 * k + i;
        block[127 - 8 * i -: 8] = (position < POSITIONS) ? receiver.frame_bytes[e][position] : 8'h00;
      end
      if ((block & mask) == (expected & mask)) whole++;
      if (block[127:64] == LONE_BEAT && block[63:0] == expected[63:0])
        fail($sformatf("egress path %0d block %0d carries the lone first beat %016h and bytes 8 to 15 of the oldest cell, the model keeps the cell %032h",
                       e, k, LONE_BEAT, expected));
    end
    for (int q = 0; q + 8 <= POSITIONS; q++) begin
      logic [63:0] bytes;
      for (int i = 0; i < 8; i++) bytes[63 - 8 * i -: 8] = receiver.frame_bytes[e][q + i];
      if (bytes == LONE_BEAT) lone++;
    end
  endfunction

  task automatic lone_first_beats();
    int source_paths[2] = '{70, 80};
    int lone_path[2];
    pg_state_t set_back[2];
    pg_state_t after[2];
    logic [127:0] oldest[2];
    logic [3:0] fifth_count;
    int overflows_before;
    int discards_before;
    int lone_before;
    int whole[2];
    int lone[2];
    int frame;
    int value;
    logic [31:0] data;
    longint start;

    // Cells of both paths held from here on
    foreach (source_paths[i]) begin
      lone_path[i] = egress_of[source_paths[i]];
      excuse(source_paths[i], frames_to_run + 8);
      hold_cells[lone_path[i]] = 1000;
      hold_from_frame[lone_path[i]] = 0;
    end
    ahb_write(REG_EGR_OVERFLOW, 32'h0);
    ahb_write(REG_EGR_UNDERFLOW, 32'h0);
    ahb_write(REG_EGR_DISCARD, 32'h0);
    underflow_baseline = 0;
    overflows_before = stores.overflows;
    discards_before = stores.discards;
    lone_before = stores.lone_beats;
    repeat (40) @(posedge fab_clk);

    // The visit that follows must not be in block 16, where H3 is read
    wait_generator_idle();
    if (produced_block(egress_word) == 15) wait_generator_idle();
    start = fab_cycle;
    foreach (lone_path[i]) begin
      int e;
      e = lone_path[i];
      ahb_read(12'h800 + 12'(4 * e), data);
      set_back[i] = pg_state_t'(data);
      if (!set_back[i].run || !set_back[i].aligned || stores.unread(e, set_back[i].rd_count) > 3)
        fail($sformatf("PG_STATE[%0d] reads %08h with write count %0d before it is set back", e, data,
                       stores.write_count[e]));
      set_back[i].rd_count = stores.write_count[e] - 4'd4;
      set_back[i].rd_offset = 4'd0;
      ahb_write(12'h800 + 12'(4 * e), 32'(set_back[i]));
      oldest[i] = stores.cell_back(e, 4);
    end

    // Lone beat of the first path, then lone beat and fifth cell of the second
    loop_queue.push_front(lone_cell(lone_path[1], FIFTH_CELL[127:64], FIFTH_CELL[63:0], 1'b0));
    loop_queue.push_front(lone_cell(lone_path[1], LONE_BEAT, '0, 1'b1));
    loop_queue.push_front(lone_cell(lone_path[0], LONE_BEAT, '0, 1'b1));
    fifth_count = stores.write_count[lone_path[1]] + 4'd1;
    while (stores.write_count[lone_path[1]] != fifth_count && fab_cycle - start < 100) @(posedge fab_clk);
    $display("lone first beats: egress paths %0d and %0d set back to cells %0d and %0d, beats in after %0d cycles",
             lone_path[0], lone_path[1], set_back[0].rd_count, set_back[1].rd_count, fab_cycle - start);
    if (fab_cycle - start > 70) fail("lone first beats ran into the production of a block");
    if (stores.lone_beats - lone_before != 2) fail($sformatf("%0d lone first beats taken, expected 2",
                                                             stores.lone_beats - lone_before));

    // One visit of each path
    wait_generator_idle();
    foreach (lone_path[i]) begin
      int e;
      bit overflow;
      e = lone_path[i];
      overflow = stores.visit(e, set_back[i].rd_count);
      ahb_read(12'h800 + 12'(4 * e), data);
      after[i] = pg_state_t'(data);
      if (!overflow && (after[i].rd_count != set_back[i].rd_count + 4'd1 || after[i].rd_offset != 4'd0))
        fail($sformatf("PG_STATE[%0d] reads %08h after a visit to a full store at cell %0d", e, data,
                       set_back[i].rd_count));
      if (overflow && (after[i].rd_count != stores.write_count[e] - 4'd2 || after[i].rd_offset != 4'd8))
        fail($sformatf("PG_STATE[%0d] reads %08h after a visit to a fifth cell, write count %0d", e, data,
                       stores.write_count[e]));
    end
    read_register(REG_EGR_OVERFLOW, value);
    if (value != stores.overflows - overflows_before)
      fail($sformatf("lone first beats: EGR_OVERFLOW_COUNT %0d, the model gives %0d", value,
                     stores.overflows - overflows_before));
    read_register(REG_EGR_DISCARD, value);
    if (value != stores.discards - discards_before)
      fail($sformatf("lone first beats: EGR_DISCARD_COUNT %0d, the model gives %0d", value,
                     stores.discards - discards_before));
    read_register(REG_EGR_UNDERFLOW, value);
    if (value != 0) fail($sformatf("lone first beats: EGR_UNDERFLOW_COUNT %0d", value));

    // Output bytes of the next two frames
    frame = receiver.frame_number;
    foreach (lone_path[i]) begin
      whole[i] = 0;
      lone[i] = 0;
    end
    while (receiver.frame_number < frame + 2) begin
      int seen;
      seen = receiver.frame_number;
      while (receiver.frame_number == seen) @(posedge line_clk);
      foreach (lone_path[i]) scan_lone(lone_path[i], oldest[i], whole[i], lone[i]);
    end
    $display("lone first beats: egress path %0d sent its oldest cell whole %0d times, lone beat bytes %0d and %0d times",
             lone_path[0], whole[0], lone[0], lone[1]);
    if (whole[0] != 1) fail($sformatf("egress path %0d sent its oldest stored cell whole %0d times after the lone first beat",
                                      lone_path[0], whole[0]));
    foreach (lone_path[i]) begin
      if (lone[i] != 0) fail($sformatf("egress path %0d sent the bytes of a lone first beat", lone_path[i]));
    end
  endtask

  task automatic test_paths96();
    logic [31:0] status;
    int value;
    inject_every = 5;
    wait_frame(frames_to_run - 1);
    inject_every = 0;
    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    read_register(REG_EGR_DISCARD, value);
    $display("cells for paths 96 and above: %0d sent, %0d counted", injected, value);
    if (value != injected) fail($sformatf("EGR_DISCARD_COUNT %0d after %0d cells", value, injected));
    ahb_read(REG_STATUS, status);
    if (status[9] !== 1'b1) fail("STATUS EGR_DISCARD not set");
    check_counters(0, -1, 0, 0);
    check_egress_intact(receiver.frame_number - 2, "paths 96 and above");
  endtask

  task automatic test_ahb_inflight();
    logic [31:0] data;
    int forced_frame;
    int target;
    int writes;
    int most_waits;
    int least_waits;

    // Forced AIS and the spare bit, with path 5 written over a whole block period of generator visits
    most_waits = 0;
    least_waits = 1000;
    for (int p = 0; p < 24; p++) begin
      ahb_read(12'h800 + 12'(4 * p), data);
      for (int repeat_count = 0; repeat_count < ((p == 5) ? 60 : 1); repeat_count++) begin
        ahb_write(12'h803 + 12'(4 * p), {2'b11, data[29:24], 24'h0}, 3'd0);
        if (p == 5 && ahb_last_waits > most_waits) most_waits = ahb_last_waits;
        if (p == 5 && ahb_last_waits < least_waits) least_waits = ahb_last_waits;
      end
    end
    $display("60 generator state writes to path 5 took %0d to %0d wait states", least_waits, most_waits);
    if (most_waits == least_waits) fail("no generator state write was held by the generator");
    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'hC000_0000, 32'hC000_0000, "force_ais and spare");
    forced_frame = receiver.frame_number;
    for (int e = 0; e < 24; e++) excuse_egress(e, forced_frame + 3);

    // A whole egress frame after the writes must be all-ones on the forced paths
    while (receiver.frame_number < forced_frame + 2) @(block_event);
    for (int e = 0; e < 24; e++) begin
      if (!receiver.all_ones[e]) fail($sformatf("egress path %0d not all-ones with force_ais set", e));
    end
    for (int p = 0; p < 24; p++) begin
      ahb_read(12'h800 + 12'(4 * p), data);
      ahb_write(12'h803 + 12'(4 * p), {2'b01, data[29:24], 24'h0}, 3'd0);
    end
    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'h4000_0000, 32'hC000_0000, "force_ais cleared");

    // One connection tag written over and over while block 16 passes through the interpreter
    target = order_path(44);
    old_conn_tag[target] = conn_tag_of(target, 1'b0);
    old_conn_until[target] = event_frame * 64 + 18;
    wait_frame(event_frame);
    while (!(sb_index < frames.size() && frames[sb_index].number == event_frame && sb_block >= 15)) @(posedge fab_clk);
    writes = 0;
    most_waits = 0;
    least_waits = 1000;
    while (sb_index < frames.size() && frames[sb_index].number == event_frame && sb_block <= 17) begin
      ahb_write(12'h406 + 12'(8 * target), {conn_tag_of(target, 1'b1), 16'h0}, 3'd1);
      writes++;
      if (ahb_last_waits > most_waits) most_waits = ahb_last_waits;
      if (ahb_last_waits < least_waits) least_waits = ahb_last_waits;
    end
    $display("%0d connection tag writes to path %0d around block 16 took %0d to %0d wait states", writes, target,
             least_waits, most_waits);
    if (most_waits == least_waits) fail("no connection tag write was held by the interpreter");

    // Connection tags of a further 24 paths written while block 16 is read
    while (!(sb_index < frames.size() && frames[sb_index].number == event_frame + 1 && sb_block == 16))
      @(posedge fab_clk);
    for (int p = 0; p < 24; p++) begin
      int path;
      path = order_path(2 * p + 48);
      old_conn_tag[path] = conn_tag_of(path, 1'b0);
      old_conn_until[path] = (event_frame + 1) * 64 + 18;
      ahb_write(12'h406 + 12'(8 * path), {conn_tag_of(path, 1'b1), 16'h0}, 3'd1);
    end
    wait_frame(event_frame + 2);
    check_pi_state(target, 64'hFFFFFFFF_FFFFFFE0, "interpreter state after connection tag writes in flight");
    for (int p = 0; p < 24; p++) begin
      check_pi_state(order_path(2 * p + 48), 64'hFFFFFFFF_FFFFFFE0,
                     "interpreter state after a connection tag write in block 16");
    end

    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    for (int p = 0; p < 24; p++) check_read(12'h800 + 12'(4 * p), 32'h4000_0000, 32'hC000_0000, "spare bit kept");
    check_counters(0, 0, 0, 0);
    check_egress_intact(receiver.frame_number - 2, "after AHB writes in flight");
    for (int e = 0; e < 24; e++) begin
      if (receiver.last_good_frame[e] < receiver.frame_number - 2)
        fail($sformatf("egress path %0d did not come back from forced AIS", e));
    end
    $display("cells that still carried the old connection tag after its write: %0d", late_tags);
  endtask

  // Underflows with a fabric delay that varies from cell to cell, counted after the paths have settled.
  // low_fill gives the lowest reading of each frame, and the lowest value read over the run is reported.
  task automatic test_fabric_delay();
    int settle;
    int underflows;
    int overflows;
    int lowest;
    int lowest_path;
    int lowest_frame;
    logic [31:0] status;
    logic [31:0] data;
    settle = 8;
    void'($value$plusargs("settle_frames=%d", settle));
    wait_frame(settle);
    ahb_write(REG_EGR_UNDERFLOW, 32'h0);
    ahb_write(REG_EGR_OVERFLOW, 32'h0);
    ahb_write(REG_STATUS, 32'h1C00);
    underflow_baseline = 0;
    lowest = 64;
    lowest_path = -1;
    lowest_frame = -1;
    while (frames_started <= frames_to_run) begin
      for (int e = 0; e < PATHS && frames_started <= frames_to_run; e++) begin
        pg_state_t s;
        ahb_read(12'h800 + 12'(4 * e), data);
        s = pg_state_t'(data);
        if (s.run && s.aligned && int'(s.low_fill) < lowest) begin
          lowest = int'(s.low_fill);
          lowest_path = e;
          lowest_frame = frames_started - 1;
        end
      end
    end
    repeat (1500) @(posedge fab_clk);
    read_register(REG_EGR_UNDERFLOW, underflows);
    read_register(REG_EGR_OVERFLOW, overflows);
    ahb_read(REG_STATUS, status);
    $display("fabric delay %0d to %0d cycles, seed %0d, frames %0d to %0d: %0d underflows, %0d overflows, lowest fill read %0d (egress path %0d, frame %0d), STATUS bits 12:10 %03b",
             loop_delay, loop_delay + delay_spread, delay_seed, settle, frames_to_run, underflows, overflows, lowest,
             lowest_path, lowest_frame, status[12:10]);
    if (underflows != 0 || overflows != 0 || status[12:10] != 3'b000)
      fail($sformatf("fabric delay %0d to %0d cycles: %0d underflows and %0d overflows on fault-free traffic", loop_delay,
                     loop_delay + delay_spread, underflows, overflows));
  endtask

  task automatic test_collision();
    int waits;

    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    read_register(REG_SIDE_WAIT, waits);
    $display("side-word reads delayed: %0d", waits);
    if (waits == 0) fail("SIDE_WAIT_COUNT did not rise");
    check_counters(0, 0, 0, 0);
    check_egress_intact(receiver.frame_number - 2, "side-word collisions");
  endtask

  // Ends just after the generator has produced a block, so its state SRAM is
  // free for the next 75 cycles at least
  task automatic wait_generator_idle();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      ahb_read(12'h800, data);
      tries++;
    end while (ahb_last_waits < 20 && tries < 200);
    if (tries >= 200) fail("no generator state read was held by a block in production");
  endtask

  // New read offsets, set in frame 0 after cell 16 and while the paths still look for J1
  task automatic move_read_offsets();
    wait_block(0, 22);
    write_read_offsets();
  endtask

  task automatic write_read_offsets();
    logic [31:0] data;
    for (int first = 0; first < moved_paths.size(); first += 3) begin
      longint start;
      wait_generator_idle();
      start = fab_cycle;
      for (int i = first; i < first + 3 && i < moved_paths.size(); i++) begin
        int e;
        pg_state_t found;
        pg_state_t moved;
        e = moved_paths[i];
        ahb_read(12'h800 + 12'(4 * e), data);
        found = pg_state_t'(data);
        if (!found.run || found.aligned || found.rd_offset != 4'd8)
          fail($sformatf("PG_STATE[%0d] reads %08h before its read offset is moved, expected run and offset 8 without J1",
                         e, data));

        // Byte 1 also holds rd_count[1:0], run and aligned, which are written back as read
        ahb_write(12'h801 + 12'(4 * e), {16'h0, found.rd_count[1:0], 4'(moved_offset[e]), 1'b1, 1'b0, 8'h0}, 3'd0);
        ahb_read(12'h800 + 12'(4 * e), data);
        moved = pg_state_t'(data);
        if (moved.rd_count != found.rd_count || moved.rd_offset != 4'(moved_offset[e]) || !moved.run || moved.aligned)
          fail($sformatf("PG_STATE[%0d] reads %08h after a byte write of read offset %0d", e, data, moved_offset[e]));
      end
      if (fab_cycle - start > 75) fail("read offset writes ran into the production of a block");
    end
  endtask

  task automatic test_offset15();
    bit at_fifteen[PATHS];
    bit spanned[PATHS];
    int count;
    logic [31:0] data;

    // Sample the chosen paths once a block period while frame 2's cells 15 to 17 are read
    foreach (offset_paths[i]) begin
      at_fifteen[offset_paths[i]] = 1'b0;
      spanned[offset_paths[i]] = 1'b0;
    end
    wait_block(event_frame, 3);
    count = 0;
    while (count < offset_paths.size() && frames_started == event_frame + 1 && word_index < 32 * BLOCK_WORDS) begin
      wait_generator_idle();
      foreach (offset_paths[i]) begin
        int e;
        pg_state_t s;
        e = offset_paths[i];
        ahb_read(12'h800 + 12'(4 * e), data);
        s = pg_state_t'(data);
        if (cell15_index[e] >= 0 && s.rd_count == 4'(cell15_index[e]) && s.rd_offset == 4'd15) at_fifteen[e] = 1'b1;
        if (at_fifteen[e] && !spanned[e] && s.rd_count == 4'(cell15_index[e] + 2) && s.rd_offset == 4'd1) begin
          spanned[e] = 1'b1;
          count++;
        end
      end
    end
    $display("paths that read cells 15 to 17 of frame %0d in one block: %0d of %0d", event_frame, count,
             offset_paths.size());
    foreach (offset_paths[i]) begin
      int e;
      e = offset_paths[i];
      if (!at_fifteen[e]) fail($sformatf("egress path %0d never at read offset 15 in cell 15 of frame %0d", e, event_frame));
      else if (!spanned[e]) fail($sformatf("egress path %0d did not read through to byte 0 of cell 17", e));
    end

    wait_frame(frames_to_run);
    repeat (1500) @(posedge fab_clk);
    check_counters(0, 0, 0, 0);
    check_egress_intact(event_frame + 2, "offset 15 with positive justification");
  endtask

  // Generator visits, timed from the end of each block's production. A window
  // read of PG_STATE is held while a block is produced, so the read that was
  // held returns a fixed number of cycles after the last visit of the block.
  // The lead of 15 cycles was measured against low_fill over 1,100 visits. A
  // cell that lands within VISIT_MARGIN of a visit is taken as either side.
  localparam int VISIT_LEAD = 15;
  localparam int VISIT_MARGIN = 4;

  int order_of[PATHS];
  bit scripted_source[PATHS];

  function automatic longint visit_cycle(int e, int block, longint production_end);
    int order;
    order = order_of[e];
    return production_end - VISIT_LEAD - 2 * (PATHS - 1 - order) - ((block == 16) ? 2 * (GROUPS - 1 - order / 8) : 0);
  endfunction

  // Cells taken for an egress path up to a cycle
  function automatic int cells_by(int e, longint cycle);
    int count;
    count = delivered[e];
    for (int c = delivered[e] - 1; c >= 0 && c >= delivered[e] - 8; c--) begin
      if (delivered_cycle[e][c % 16] > cycle) count--;
    end
    return count;
  endfunction

  // Block that the generator has just produced, from the egress word being sent
  function automatic int produced_block(int word);
    int row;
    row = word / ROW_WORDS;
    for (int column = (word % ROW_WORDS) / 12; column >= 0; column--) begin
      int position;
      position = position_of(row, column);
      if (position >= 0) return (position / 16 + 1) % CELLS;
    end
    if (row == 0) return 0;
    return (position_of(row - 1, 89) / 16 + 1) % CELLS;
  endfunction

  // Fill levels of every path over its first frame, in cells against its start
  int level_start[PATHS];
  int level_low[PATHS];
  int level_high[PATHS];
  int level_blocks[PATHS];
  int level_unsure[PATHS];
  int level_block16[PATHS];

  function automatic void classify_visits(int block, longint production_end, int index);
    for (int e = 0; e < PATHS; e++) begin
      longint visit;
      int cells;
      int level;
      visit = visit_cycle(e, block, production_end);
      cells = cells_by(e, visit);
      if (level_blocks[e] < 0) begin
        if (cells >= 3) begin
          level_start[e] = cells - index;
          level_blocks[e] = 0;
          level_low[e] = 0;
          level_high[e] = 0;
        end
        continue;
      end
      level = cells - index - level_start[e];
      if (level < level_low[e]) level_low[e] = level;
      if (level > level_high[e]) level_high[e] = level;
      if (cells_by(e, visit - VISIT_MARGIN) != cells_by(e, visit + VISIT_MARGIN)) level_unsure[e]++;
      if (block == 16) level_block16[e] = level;
      level_blocks[e]++;
    end
  endfunction

  // Chosen paths, followed visit by visit against the model of the generator
  int fill_targets[$];
  int fill_event[PATHS];
  pg_state_t fill_before[PATHS];
  bit fill_known[PATHS];
  int fill_lowest[PATHS];
  bit fill_lowest_known[PATHS];
  int fill_minimum[PATHS];
  int fill_justified[PATHS];
  int fill_justified_frame[PATHS];
  int fill_visits;
  int fill_unsure;
  int fill_decisions;
  int fill_earlier_cases;
  int low_fill_misses;

  function automatic pointer_action_t action_seen(pg_state_t state_in, pg_state_t state_out);
    logic [9:0] up;
    logic [9:0] down;
    up = (state_in.ptr == 10'd782) ? 10'd0 : state_in.ptr + 10'd1;
    down = (state_in.ptr == 10'd0) ? 10'd782 : state_in.ptr - 10'd1;
    if (state_out.ptr == up && state_out.age == 2'd0) return POINTER_INC;
    if (state_out.ptr == down && state_out.age == 2'd0) return POINTER_DEC;
    if (state_out.ptr == state_in.ptr && state_out.age == ((state_in.age == 2'd3) ? 2'd3 : state_in.age + 2'd1)) return POINTER_KEEP;
    return POINTER_AIS;
  endfunction

  function automatic void check_visit(int e, int block, longint production_end, pg_state_t state_in, pg_state_t state_out);
    longint visit;
    int counts[2];
    logic [5:0] lows[2];
    pointer_action_t actions[2];
    int options;
    int chosen;
    bit steady;

    visit = visit_cycle(e, block, production_end);
    counts[0] = cells_by(e, visit);
    counts[1] = cells_by(e, visit - VISIT_MARGIN);
    if (counts[1] == counts[0]) counts[1] = cells_by(e, visit + VISIT_MARGIN);
    options = (counts[1] == counts[0]) ? 1 : 2;
    fill_visits++;
    if (options == 2) fill_unsure++;
    for (int i = 0; i < options; i++) begin
      pg_state_t modelled;
      int fill;
      logic [3:0] stored;
      modelled = state_in;
      modelled.low_fill = 6'(fill_lowest[e]);
      fill = store_fill(4'(counts[i]), state_in);
      stored = 4'(counts[i]) - state_in.rd_count;
      lows[i] = next_low_fill(modelled, fill, block == 16, stored > 4'd4);
      actions[i] = pointer_action(modelled, fill);
      if (state_in.run && fill < fill_minimum[e]) fill_minimum[e] = fill;
    end

    // The lowest fill that the design keeps
    chosen = 0;
    if (options == 2 && state_out.low_fill == lows[1]) chosen = 1;
    if (fill_lowest_known[e] && state_out.low_fill != lows[chosen]) begin
      low_fill_misses++;
      if (low_fill_misses <= 6)
        fail($sformatf("egress path %0d block %0d: low_fill reads %0d, expected %0d (%0d cells at the visit, read at %0d offset %0d)",
                       e, block, state_out.low_fill, lows[chosen], counts[chosen], state_in.rd_count, state_in.rd_offset));
    end

    // Block 16 justifies on the lowest fill of the frame
    steady = state_in.run && state_in.aligned && !state_in.ndf && !state_in.ais && !state_in.force_ais && state_out.aligned;
    if (block == 16 && fill_lowest_known[e] && steady) begin
      pointer_action_t seen;
      seen = action_seen(state_in, state_out);
      fill_decisions++;
      if (seen != actions[0] && (options == 1 || seen != actions[1])) begin
        pg_state_t modelled;
        modelled = state_in;
        modelled.low_fill = 6'(fill_lowest[e]);
        fail($sformatf("egress path %0d frame %0d: block 16 with lowest fill %0d and age %0d gave %s, the rule gives %s",
                       e, receiver.frame_number, judged_fill(modelled, store_fill(4'(counts[0]), state_in)),
                       state_in.age, seen.name(), actions[0].name()));
      end
      if (seen == POINTER_INC || seen == POINTER_DEC) begin
        pg_state_t alone;
        fill_justified[e]++;
        fill_justified_frame[e] = receiver.frame_number;

        // Justified on a reading taken earlier in the frame, which block 16 alone would not have done
        alone = state_in;
        alone.low_fill = LOW_FILL_START;
        if (options == 1 && pointer_action(alone, store_fill(4'(counts[0]), state_in)) != seen) fill_earlier_cases++;
      end
    end
    fill_lowest[e] = lows[chosen];
    if (block == 16 || !state_in.run) fill_lowest_known[e] = 1'b1;
  endfunction

  // A path at rate takes an ingress pointer move now, and an NDF in the frame
  // before its egress block 16 justifies, with J1 at one of the first bytes of
  // that block. The egress path changed its pointer last in frame last_change,
  // so it justifies four frames later, and at this run's egress phase that
  // block 16 carries window m-1 of the ingress frames. The lag from an ingress
  // offset to an egress one is taken from the two pointers, after the move.
  function automatic bit plan_ahead_of_h3(int e, event_kind_t move, int byte_index);
    int source_path;
    int frame;
    int moved;
    int lag;
    int value;
    source_path = receiver.source_path[e];
    frame = receiver.last_change[e] + 3;
    if (!receiver.locked[e] || receiver.in_ais[e] || frame <= source.frames_built) return 1'b0;
    moved = (source.tx_ptr[source_path] + ((move == EV_INC) ? 1 : SPE_BYTES - 1)) % SPE_BYTES;
    lag = (receiver.ptr[e] - moved + SPE_BYTES) % SPE_BYTES;
    value = 778 + byte_index - lag;
    if (value < 0) return 1'b0;
    source.add_event(source_path, source.frames_built, move);
    source.add_event(source_path, frame, EV_NDF, value);
    excuse(source_path, frame + 2);
    ahead_paths.push_back(e);
    $display("egress path %0d (from %0d): ingress %s in frame %0d, NDF %0d in frame %0d for J1 at byte %0d of block 16",
             e, source_path, (move == EV_INC) ? "increment" : "decrement", source.frames_built, value, frame,
             byte_index);
    return 1'b1;
  endfunction

  // Three paths at 24 and two at 40, once the receiver has the NDF that follows their start
  int ahead_raising[$];
  int ahead_lowering[$];

  function automatic void plan_ahead_paths();
    int ahead_bytes[3] = '{2, 4, 0};
    int planned;
    planned = 0;
    for (int i = 0; i < ahead_raising.size() && planned < 3; i++)
      if (plan_ahead_of_h3(ahead_raising[i], EV_INC, ahead_bytes[planned])) planned++;
    planned = 0;
    for (int i = 0; i < ahead_lowering.size() && planned < 2; i++)
      if (plan_ahead_of_h3(ahead_lowering[i], EV_DEC, ahead_bytes[planned])) planned++;
  endfunction

  // Paths whose cells land before their visit in some blocks of a frame and after it in others. Those
  // that read higher in block 16 than elsewhere come first, then those with no visit too close to tell.
  task automatic choose_fill_targets();
    int raising[$];
    int lowering[$];
    int lowered;
    int lowest;
    for (int rank = 0; rank < 4; rank++) begin
      for (int e = 0; e < PATHS; e++) begin
        bit high16;
        if (scripted_source[receiver.source_path[e]] || level_blocks[e] < CELLS || level_high[e] == level_low[e] ||
            level_unsure[e] != rank % 2)
          continue;
        high16 = level_block16[e] == level_high[e];
        lowest = START_FILL + fill_shift[e] + 16 * level_low[e];
        if (fill_shift[e] == 0 && lowest == START_FILL - 16 && high16 == (rank < 2)) raising.push_back(e);
        if (lowest + 1 > JUSTIFY_ABOVE && lowest <= JUSTIFY_ABOVE + 1 && rank < 2) lowering.push_back(e);
      end
    end
    for (int e = 0; e < PATHS; e++) begin
      if (!scripted_source[receiver.source_path[e]] && level_blocks[e] >= CELLS && level_unsure[e] == 0 &&
          level_low[e] == 0 && level_high[e] == 0 && START_FILL + fill_shift[e] + 1 > JUSTIFY_ABOVE)
        lowering.push_back(e);
    end
    $display("paths whose lowest fill is %0d with readings a cell apart: %0d, paths at %0d or %0d: %0d", START_FILL - 16,
             raising.size(), JUSTIFY_ABOVE, JUSTIFY_ABOVE + 1, lowering.size());
    if (raising.size() == 0) begin
      fail("no path at this frame phase reads a fill that differs by a cell within a frame");
      return;
    end
    for (int i = 0; i < 2 && i < raising.size(); i++) begin
      fill_targets.push_back(raising[i]);
      fill_event[raising[i]] = source.frames_built;
      source.add_event(receiver.source_path[raising[i]], source.frames_built, EV_INC);
    end

    // A path whose lowest fill lies below the band but above 24 must be justified too, because its readings
    // can all be taken just after a cell has landed, and one late cell then reads 16 less
    for (int e = 0; e < PATHS; e++) begin
      int low;
      low = START_FILL + fill_shift[e] + 16 * level_low[e];
      if (fill_shift[e] > 0 && level_blocks[e] >= CELLS && level_unsure[e] == 0 && low > 24 && low < JUSTIFY_BELOW) begin
        fill_targets.push_back(e);
        fill_event[e] = source.frames_built;
        source.add_event(receiver.source_path[e], source.frames_built, EV_INC);
        break;
      end
    end
    if (fill_targets.size() < 3) fail("no path with a lowest fill between 24 and the band");
    lowered = 4 - fill_targets.size();
    for (int i = 0; i < lowered && i < lowering.size(); i++) begin
      fill_targets.push_back(lowering[i]);
      fill_event[lowering[i]] = source.frames_built;
      source.add_event(receiver.source_path[lowering[i]], source.frames_built, EV_DEC);
    end
    // The paths left are kept for justifications with J1 found ahead of H3
    for (int i = 2; i < raising.size(); i++) ahead_raising.push_back(raising[i]);
    for (int i = lowered; i < lowering.size(); i++) ahead_lowering.push_back(lowering[i]);

    foreach (fill_targets[i]) begin
      int e;
      e = fill_targets[i];
      $display("egress path %0d (from %0d, visit %0d of the block): lowest fill %0d, highest %0d, ingress %s in frame %0d",
               e, receiver.source_path[e], order_of[e], START_FILL + fill_shift[e] + 16 * level_low[e],
               START_FILL + fill_shift[e] + 16 * level_high[e],
               (i < 3) ? "increment" : "decrement", fill_event[e]);
    end
  endtask

  // Chosen paths read between two blocks. A read held by the next block's
  // production misses a visit, which may have been the lowest reading of the
  // frame, so low_fill is not compared again until the next block 16.
  task automatic read_followed(int block, longint production_end, bit held);
    logic [31:0] data;
    foreach (fill_targets[i]) begin
      int e;
      pg_state_t state_out;
      e = fill_targets[i];
      ahb_read(12'h800 + 12'(4 * e), data);
      state_out = pg_state_t'(data);
      if (ahb_last_waits >= 20) held = 1'b1;
      if (fill_known[e] && !held) check_visit(e, block, production_end, fill_before[e], state_out);
      fill_before[e] = state_out;
      fill_known[e] = !held;
      if (held) fill_lowest_known[e] = 1'b0;
    end
  endtask

  // Follows the chosen paths from scratch until an egress frame has been received.
  // In the last frame, the reads that wait for a block's production also check the
  // generator state of every path in turn. The state check must end before a move
  // of tbo_fp reaches the generator, 270 words into the next frame, so the move is
  // asked for only once every path has been checked.
  task automatic follow_until(int egress_frame, string what, int next_phase);
    logic [31:0] data;
    int previous;
    int visits;
    int decisions;
    int misses;
    int checked;
    visits = fill_visits;
    decisions = fill_decisions;
    misses = low_fill_misses;
    foreach (fill_targets[i]) begin
      fill_known[fill_targets[i]] = 1'b0;
      fill_lowest_known[fill_targets[i]] = 1'b0;
    end
    previous = -1;
    checked = 0;
    while (receiver.frame_number < egress_frame) begin
      longint production_end;
      int block;
      do begin
        if (receiver.frame_number == egress_frame - 1 && checked < PATHS) begin
          check_generator_state(checked, what);
          checked++;
        end else begin
          ahb_read(12'h800, data);
        end
        if (receiver.frame_number >= egress_frame && checked == PATHS && next_phase >= 0) begin
          request_egress_move(next_phase);
          next_phase = -1;
        end
      end while (ahb_last_waits < 20);
      production_end = fab_cycle;
      block = produced_block(egress_word);
      read_followed(block, production_end, previous >= 0 && (block - previous + CELLS) % CELLS != 1);
      previous = block;
    end
    $display("generator visits followed: %0d, %0d block 16 decisions, low_fill differed at %0d, %0d generator states checked in the last frame",
             fill_visits - visits, fill_decisions - decisions, low_fill_misses - misses, checked);
    for (int e = checked; e < PATHS; e++) check_generator_state(e, what);
    if (next_phase >= 0) request_egress_move(next_phase);
    if (fill_decisions == decisions) fail("no block 16 decision followed");
  endtask

  // Follows every block's production, reading the chosen paths between blocks,
  // and takes the underflow baseline on the way
  task automatic follow_generator();
    logic [31:0] data;
    longint production_end;
    int block;
    int previous;
    int index;
    bit chosen;
    bit ahead_planned;
    bit baseline_taken;
    bit offsets_moved;
    previous = -1;
    index = 0;
    offsets_moved = 1'b0;
    chosen = 1'b0;
    ahead_planned = 1'b0;
    baseline_taken = 1'b0;
    while (frames_started <= frames_to_run) begin
      bit held;
      do ahb_read(12'h800, data); while (ahb_last_waits < 20);
      production_end = fab_cycle;
      block = produced_block(egress_word);
      index += (previous < 0) ? 1 : (block - previous + CELLS) % CELLS;
      if (!chosen) classify_visits(block, production_end, index);
      held = (previous >= 0 && (block - previous + CELLS) % CELLS != 1);
      read_followed(block, production_end, held);
      previous = block;
      if (!offsets_moved && frames_started == 1 && word_index >= 22 * BLOCK_WORDS) begin
        write_read_offsets();
        offsets_moved = 1'b1;
      end
      if (!chosen && frames_started >= 2 && word_index >= 16 * BLOCK_WORDS) begin
        choose_fill_targets();
        chosen = 1'b1;
      end
      if (chosen && !ahead_planned && receiver.frame_number >= 2) begin
        plan_ahead_paths();
        ahead_planned = 1'b1;
      end
      if (!baseline_taken && frames_started == 1 && word_index >= 40 * BLOCK_WORDS) begin
        read_register(REG_EGR_UNDERFLOW, underflow_baseline);
        if (underflow_baseline > PATHS) fail($sformatf("%0d underflows at the start", underflow_baseline));
        baseline_taken = 1'b1;
      end
    end
  endtask

  // Scripts
  task automatic plan_test();
    frames_to_run = 6;
    event_frame = 2;
    case (test_name)
      "workload": frames_to_run = 7;
      "justify": begin
        int pointers[10] = '{782, 0, 782, 0, 9, 10, 521, 522, 777, 778};
        event_frame = 2;
        frames_to_run = 9;
        for (int p = 0; p < 10; p++) start_ptr[p] = pointers[p];
        // The egress frame pulse comes 100 words later than in the other runs, which puts the cells of
        // several paths before their generator visit in some blocks of a frame and after it in others
        fp_word += 100;
        for (int p = 0; p < 43; p++) scripted_source[p] = 1'b1;
        for (int p = 0; p < 10; p++) source.add_event(p, event_frame, (p % 2 == 0) ? EV_INC : EV_DEC);

        // A path starts three cells past its read position at offset 8, which puts its lowest fill at 24 or
        // 40. Read offset 3, set in frame 0 while the paths look for J1, puts it at 29 or 45 on sixteen
        // paths, so that some justify negatively.
        for (int k = 0; k < 16; k++) begin
          int e;
          e = egress_of[48 + 3 * k];
          moved_paths.push_back(e);
          moved_offset[e] = 3;
          fill_shift[e] = 5;
          start_ptr[48 + 3 * k] = 430 + 2 * k;
        end
        start_ptr[41] = 0;
        start_ptr[42] = 782;
        source.add_event(10, event_frame, EV_INC);
        source.add_event(10, event_frame + 1, EV_FAKE_INC);
        source.add_event(11, event_frame, EV_INC);
        source.add_event(11, event_frame + 2, EV_FAKE_INC);
        source.add_event(12, event_frame - 1, EV_DEC);
        source.add_event(12, event_frame + 2, EV_FAKE_INC);
        source.add_event(13, event_frame - 2, EV_INC);
        source.add_event(13, event_frame + 2, EV_INC);
        source.add_event(14, event_frame, EV_INC, 0, 10'h2A0);
        source.add_event(15, event_frame, EV_DEC, 0, 10'h150);
        source.add_event(16, event_frame, EV_DEC, 0, 10'h15A);

        // These paths come out of AIS in frame 0, so the egress side sees AIS cells before their justifications
        for (int p = 17; p < 41; p++) begin
          pi_state_t state;
          state = configured_state(p);
          state.state = AIS;
          state.age = 2'd0;
          state.cand = 10'(start_ptr[p]);
          state.cand_cnt = 2'd2;
          preload[p] = state;
          source.add_event(p, event_frame + 2, (p % 3 == 0) ? EV_DEC : EV_INC);
        end
      end
      "alarms": begin
        pi_state_t state;
        event_frame = 0;
        frames_to_run = 7;
        source.add_event(20, 1, EV_NDF, 250);
        source.add_event(21, 1, EV_NEW_POINTER, 600);
        for (int n = 0; n <= 2; n++) source.add_event(22, n, EV_RAW, invalid_for(22), 10'd0, 4'b0110);
        for (int n = 1; n <= 3; n++) source.add_event(23, n, EV_AIS);
        source.add_event(23, 4, EV_NDF, 100);
        for (int n = 0; n <= 1; n++) source.add_event(24, n, EV_NDF, start_ptr[24]);
        source.add_event(25, 1, EV_NDF, 700, 10'd0, 4'b1000);
        source.add_event(26, 1, EV_RAW, start_ptr[26], 10'd0, 4'b0000);
        for (int n = 1; n <= 2; n++) source.add_event(27, n, EV_AIS);
        source.add_event(27, 3, EV_NDF, 300);
        for (int n = 1; n <= 3; n++) source.add_event(28, n, EV_AIS);
        for (int n = 0; n <= 1; n++) source.add_event(29, n, EV_RAW, invalid_for(29), 10'd0, 4'b0110);
        for (int n = 2; n <= 4; n++) source.add_event(29, n, EV_AIS);
        for (int n = 1; n <= 4; n++) source.add_event(30, n, EV_RAW, invalid_for(30), 10'd0, 4'b0110);
        for (int n = 0; n <= 1; n++) source.add_event(31, n, EV_RAW, invalid_for(31), 10'd0, 4'b0110);
        for (int n = 0; n <= 2; n++) source.add_event(32, n, EV_NDF, 400);
        source.add_event(33, 1, EV_AIS);
        source.add_event(33, 2, EV_RAW, 1000, 10'd0, 4'b0110);
        for (int n = 3; n <= 5; n++) source.add_event(33, n, EV_AIS);

        // Counts preloaded so that the limits are reached within a few frames
        state = configured_state(22);
        state.inv_cnt = 4'd5;
        preload[22] = state;
        state = configured_state(24);
        state.ndf_cnt = 4'd6;
        preload[24] = state;
        state = configured_state(29);
        state.inv_cnt = 4'd6;
        preload[29] = state;
        state = configured_state(31);
        state.state = AIS;
        state.inv_cnt = 4'd6;
        preload[31] = state;
        state = configured_state(32);
        state.state = LOP;
        preload[32] = state;

        // Path 33 as a fabric reset leaves it, with its connection set
        state = pi_default();
        state.conn_tag = conn_tag_of(33, 1'b0);
        preload[33] = state;
        for (int p = 20; p < 34; p++) excuse(p, frames_to_run + 2);
        excuse(20, 3);
        excuse(25, 3);
      end
      "resets": frames_to_run = 20;
      "j0move": begin
        // tbo_fp starts later than in the other runs and is moved back to 200 words late, then across a row
        fp_word += 392 - J0MOVE_LEAD;
        frames_to_run = 24;
        for (int g = 0; g < GROUPS; g += 2) fill_targets.push_back(order_path(8 * g + g % 8));
      end
      "stall_under": frames_to_run = 5;
      "stall_over": frames_to_run = 6;
      "store": begin
        event_frame = 2;
        frames_to_run = 9;
      end
      "paths96": frames_to_run = 5;
      "ahb_inflight": begin
        event_frame = 3;
        frames_to_run = 7;
      end
      "collision": begin
        frames_to_run = 5;

        // Seventeen paths have their cells swept across the generator's visit, later by a cycle a block
        for (int i = 0; i < 17; i++) sweep_base[i] = 17 * i;
        collision_sweep = 1'b1;
      end
      "offset15": begin
        event_frame = 2;
        frames_to_run = 5;
        for (int p = 0; p < PATHS; p++) source.add_event(p, event_frame, EV_INC);

        // Paths at read offset 0 reach offset 15 in cell 15 of the justified frame, two per lane and four per
        // port. Three more sets take offsets 1 to 12 into the lanes. Offsets 13 to 15 are left out, because a
        // path whose cells land close to its visit would then read a fill below 18 after the justification.
        // J1 lies late in frame 0 on every moved path, so that its offset is set before J1 is found.
        for (int k = 0; k < 32; k++) begin
          int e;
          e = order_path((13 * k + 3 * (k / 8)) % PATHS);
          moved_paths.push_back(e);
          moved_offset[e] = (k < 8) ? 0 : 1 + (k - 8) % 11;
          if (moved_offset[e] >= 8) moved_offset[e]++;
          if (moved_offset[e] == 0) offset_paths.push_back(e);
          start_ptr[receiver.source_path[e]] = 430 + 2 * k;
        end
      end
      "fabric_delay": begin
        // Every ingress path makes a positive justification every fourth frame, in four phases
        frames_to_run = 80;
        void'($value$plusargs("frames=%d", frames_to_run));
        for (int p = 0; p < PATHS; p++)
          for (int n = 1; n < frames_to_run + 2; n++) if ((n + p) % 4 == 0) source.add_event(p, n, EV_INC);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    #50us;
    wait (frames_to_run > 0);
    #(real'(frames_to_run + 3) * 125000.0);
    $display("BENCH FAIL watchdog after %0d frames started, %0d cells checked", frames_started, sb_checked);
    $finish;
  end

  initial begin
    int total;

    failures = 0;
    frames_to_run = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, fabric clock %0.3f ns", test_name, fab_period);

    // Idle ports
    line_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tbi_data0 = '0;
    tbi_data1 = '0;
    tbi_j0 = 1'b0;
    tbo_fp = 1'b0;
    fo_ready = 1'b1;
    fi_valid = 1'b0;
    fi_data = '0;
    fi_tag = '0;
    fi_last = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // Bench state
    ports_armed = 1'b0;
    stores = new();
    source_running = 1'b0;
    source_armed = 1'b0;
    fp_running = 1'b0;
    release_line_at_frame = 1'b0;
    word_index = 0;
    frames_started = 0;
    line_cycle = 0;
    move_frame = -1;
    move_word = 0;
    fp_counter = 0;
    fp_word = DEFAULT_FP_WORD;
    fp_move_to = -1;
    fp_moved = 1'b0;
    egress_cut_allowed = 1'b0;
    egress_cuts = 0;
    cuts_before_move = 0;
    unwritten_after_cut = 1'b0;
    unwritten_block0 = 1'b0;
    unwritten_words = 0;
    unwritten_wrong = 0;
    fp_seen_cycle = -100;
    egress_word = -1;
    egress_timing_checked = 1'b0;
    egress_frames = 0;
    fab_cycle = 0;
    stall_length = 0;
    stall_phase = 0;
    measure_from = 1000;
    measure_to = 0;
    measure_cycles = 0;
    measure_fo_beats = 0;
    measure_fi_beats = 0;
    sb_index = 0;
    sb_block = 0;
    sb_order = 0;
    sb_checked = 0;
    sb_dropped = 0;
    sb_allow_drop = 1'b0;
    sb_resync_frame = -1;
    sb_resync_old = 1'b0;
    late_tags = 0;
    last_cell_frame = 0;
    redirected_cells = 0;
    fi_state = 0;
    loop_delay = 2;
    delay_spread = 0;
    void'($value$plusargs("fabric_delay=%d", loop_delay));
    void'($value$plusargs("fabric_spread=%d", delay_spread));
    delay_seed = 1;
    void'($value$plusargs("seed=%d", delay_seed));
    delay_state = 32'h9E3779B9 ^ 32'(delay_seed);
    inject_every = 0;
    injected = 0;
    repeat_egress = -1;
    repeat_blocks = 0;
    repeat_cell = -1;
    trailer_scan_frames = 0;
    forwarded = 0;
    collision_sweep = 1'b0;
    fo_in_cell = 1'b0;
    hold_second_beat = 1'b0;
    hold_ready_cycles = 0;
    default_tag_cells = 0;
    discards_taken = 0;
    fi_low_cycles = 0;
    fi_high_expected = 1'b0;
    fi_low_seen = 0;

    source = new();
    ingress = new();
    receiver = new();
    for (int p = 0; p < PATHS; p++) begin
      start_ptr[p] = (p * 97 + 13) % SPE_BYTES;
      egress_of[p] = (p * 37 + 11) % PATHS;
      excused_path[p] = 1'b0;
      decided_frame[p] = -1;
      old_conn_tag[p] = 16'h0;
      old_conn_until[p] = -1;
      pre_write_until[p] = -1;
      hold_cells[p] = 0;
      sweep_base[p] = -1;
      hold_from_frame[p] = 0;
      held_count[p] = 0;
      cells_to[p] = 0;
      fill_shift[p] = 0;
      path_ready[p] = 0;
      cell15_index[p] = -1;
      trailer_armed[p] = 1'b0;
      burst_first[p] = 0;
      trailer_cycle[p] = -1;
      trailer_whole[p] = 0;
      trailer_stray[p] = 0;
      delivered[p] = 0;
      order_of[order_path(p)] = p;
      scripted_source[p] = 1'b0;
      level_blocks[p] = -1;
      level_unsure[p] = 0;
      fill_known[p] = 1'b0;
      fill_lowest[p] = 63;
      fill_lowest_known[p] = 1'b0;
      fill_minimum[p] = 1000;
      fill_justified[p] = 0;
      fill_justified_frame[p] = -1;
      fill_event[p] = -1;
      ahead_frame[p] = -1;
      ahead_ndf_frame[p] = -1;
      ahead_last_pointer[p] = -1;
    end
    fill_visits = 0;
    fill_unsure = 0;
    fill_decisions = 0;
    fill_earlier_cases = 0;
    low_fill_misses = 0;
    ahead_positive = 0;
    ahead_negative = 0;
    ahead_wrap = 0;
    for (int p = 0; p < PATHS; p++) receiver.source_path[egress_of[p]] = p;

    plan_test();
    for (int p = 0; p < PATHS; p++) source.set_pointer(p, start_ptr[p]);

    bring_up();
    underflow_baseline = 0;
    if (test_name == "offset15") move_read_offsets();
    if (test_name == "justify") follow_generator();
    else take_baseline(test_name == "stall_under" ? 1 : 0);
    case (test_name)
      "workload": test_workload();
      "justify": test_justify();
      "alarms": test_alarms();
      "resets": test_resets();
      "j0move": test_j0move();
      "stall_under": test_stall_under();
      "stall_over": test_stall_over();
      "store": test_store();
      "paths96": test_paths96();
      "ahb_inflight": test_ahb_inflight();
      "collision": test_collision();
      "offset15": test_offset15();
      "fabric_delay": test_fabric_delay();
      default: ;
    endcase

    // Every expected cell up to the last whole frame must have been checked
    if (sb_index < frames.size() && frames[sb_index].number < frames_to_run - 1 && !sb_allow_drop)
      fail($sformatf("scoreboard stopped at frame %0d block %0d", frames[sb_index].number, sb_block));

    total = failures + receiver.errors + receiver.overhead_errors + source.errors;
    $display("test %s: %0d cells checked, %0d dropped, %0d egress frames, %0d good SPEs, %0d excused, %0d failures",
             test_name, sb_checked, sb_dropped, egress_frames, sum_good(), sum_excused(), total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  function automatic int sum_good();
    int total;
    total = 0;
    for (int e = 0; e < PATHS; e++) total += receiver.good[e];
    return total;
  endfunction

  function automatic int sum_excused();
    int total;
    total = 0;
    for (int e = 0; e < PATHS; e++) total += receiver.excused[e];
    return total;
  endfunction

endmodule
