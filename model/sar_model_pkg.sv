// Reference model of Mudbanker-SAR: frame source, ingress cell prediction and egress receiver
package sar_model_pkg;

  // Frame geometry
  localparam int PATHS = 96;
  localparam int GROUPS = 12;
  localparam int POSITIONS = 784;
  localparam int CELLS = 49;
  localparam int SPE_BYTES = 783;
  localparam int ROW_WORDS = 1080;
  localparam int FRAME_WORDS = 9720;
  localparam int H3_POSITION = 261;
  localparam int STUFF_POSITION = 262;
  localparam logic [9:0] I_BITS = 10'h2AA;
  localparam logic [9:0] D_BITS = 10'h155;

  // Interpreter states
  localparam logic [1:0] NORM = 2'd0;
  localparam logic [1:0] AIS = 2'd1;
  localparam logic [1:0] LOP = 2'd2;

  typedef struct packed {
    logic [15:0] conn_tag;
    logic [9:0]  ptr;
    logic [1:0]  state;
    logic [9:0]  cand;
    logic [1:0]  cand_cnt;
    logic [3:0]  inv_cnt;
    logic [3:0]  ndf_cnt;
    logic [1:0]  ais_cnt;
    logic [1:0]  age;
    logic [1:0]  c16_just;
    logic        c16_j1;
    logic [3:0]  c16_j1_byte;
    logic [4:0]  reserved;
  } pi_state_t;

  typedef struct packed {
    logic        force_ais;
    logic        spare;
    logic [9:0]  ptr;
    logic [1:0]  age;
    logic [3:0]  rd_count;
    logic [3:0]  rd_offset;
    logic        run;
    logic        aligned;
    logic        ndf;
    logic        ais;
    logic [5:0]  low_fill;
  } pg_state_t;

  // Generator fill rules, in stored positions
  localparam int UNDERFLOW_FILL = 18;
  localparam int JUSTIFY_BELOW = 36;
  localparam int JUSTIFY_ABOVE = 44;
  localparam int START_FILL = 40;
  localparam logic [5:0] LOW_FILL_START = 6'd63;

  // What the generator sends in H1 and H2 of block 16
  typedef enum int {
    POINTER_AIS,
    POINTER_NDF,
    POINTER_INC,
    POINTER_DEC,
    POINTER_KEEP
  } pointer_action_t;

  // Connection tag of a path that software has not set up, egress path 127 at any port
  localparam logic [15:0] DEFAULT_CONN_TAG = 16'h007F;

  function automatic pi_state_t pi_default();
    pi_state_t s;
    s = '0;
    s.conn_tag = DEFAULT_CONN_TAG;
    s.state = LOP;
    s.c16_just = 2'd1;
    return s;
  endfunction

  function automatic pg_state_t pg_default();
    pg_state_t s;
    s = '0;
    s.low_fill = LOW_FILL_START;
    return s;
  endfunction

  // Stored positions before a visit reads anything, from the path's write count
  function automatic int store_fill(logic [3:0] write_count, pg_state_t s);
    logic [3:0] cells;
    cells = write_count - s.rd_count;
    return 16 * int'(cells) - int'(s.rd_offset);
  endfunction

  function automatic logic [5:0] limit_fill(int fill);
    if (fill < 0) return 6'd0;
    if (fill > 63) return 6'd63;
    return 6'(fill);
  endfunction

  // The fill that block 16 judges: the lowest of the frame, this visit included
  function automatic int judged_fill(pg_state_t s, int fill);
    int limited;
    limited = int'(limit_fill(fill));
    return (limited < int'(s.low_fill)) ? limited : int'(s.low_fill);
  endfunction

  // low_fill after a visit. A start and an overflow drop the earlier readings,
  // and block 16 begins the next frame's.
  function automatic logic [5:0] next_low_fill(pg_state_t s, int fill, bit block16, bit overflow);
    if (block16 || !s.run || overflow) return LOW_FILL_START;
    return 6'(judged_fill(s, fill));
  endfunction

  // Pointer word of block 16, by the rules in order
  function automatic pointer_action_t pointer_action(pg_state_t s, int fill);
    int lowest;
    if (s.force_ais || s.ais || !s.run || !s.aligned) return POINTER_AIS;
    if (s.ndf) return POINTER_NDF;
    lowest = judged_fill(s, fill);
    if (s.age == 2'd3 && lowest < JUSTIFY_BELOW) return POINTER_INC;
    if (s.age == 2'd3 && lowest > JUSTIFY_ABOVE) return POINTER_DEC;
    return POINTER_KEEP;
  endfunction

  // Pointer of window n that J1 found at output position q of frame n gives.
  // Ahead of H3 in block 16 the J1 is in window n-1, and block 16's
  // justification moves window n by one position.
  function automatic int j1_pointer(int position, pointer_action_t action);
    if (position >= STUFF_POSITION) return position - STUFF_POSITION;
    if (position >= 256 && action == POINTER_INC) return (position + 523) % SPE_BYTES;
    if (position >= 256 && action == POINTER_DEC) return position + 521;
    return position + 522;
  endfunction

  // Path of the i-th cell of a block, in group order
  function automatic int order_path(int order);
    int group;
    int member;
    group = order / 8;
    member = order % 8;
    return (member < 4) ? 4 * group + member : 48 + 4 * group + member - 4;
  endfunction

  // Payload position of a row and column, or -1 for overhead
  function automatic int position_of(int row, int column);
    if (column >= 3) begin
      if (row < 3) return row * 87 + column - 3;
      if (row == 3) return 262 + column - 3;
      return 349 + (row - 4) * 87 + column - 3;
    end
    if (row == 3 && column == 2) return H3_POSITION;
    return -1;
  endfunction

  // Frame word that carries a position (word 0 of its column)
  function automatic int column_word_of(int position);
    int row;
    int column;
    if (position < 261) begin
      row = position / 87;
      column = position % 87 + 3;
    end else if (position == 261) begin
      row = 3;
      column = 2;
    end else if (position < 349) begin
      row = 3;
      column = position - 262 + 3;
    end else begin
      row = 4 + (position - 349) / 87;
      column = (position - 349) % 87 + 3;
    end
    return row * ROW_WORDS + column * 12;
  endfunction

  // Mixing hash for payload and filler bytes
  function automatic logic [7:0] mix8(int unsigned a, int unsigned b, int unsigned c);
    logic [31:0] h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D + 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  // SPE byte: J1 carries the sequence number, the rest a hash of path, sequence and index
  function automatic logic [7:0] spe_byte(int path, int seq_number, int index);
    if (index == 0) return seq_number[7:0];
    return mix8(path, seq_number & 255, index);
  endfunction

  function automatic int popcount4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic int popcount10(logic [9:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) count += int'(value[i]);
    return count;
  endfunction

  // Pointer events of the frame source
  typedef enum int {
    EV_NORMAL,
    EV_INC,
    EV_DEC,
    EV_FAKE_INC,
    EV_NDF,
    EV_NEW_POINTER,
    EV_RAW,
    EV_AIS
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          value;
    logic [9:0]  mask;
    logic [3:0]  flag;
  } pointer_event_t;

  // One ingress frame as built by the source
  class sar_frame_record;
    int number;
    int blocks;
    logic [7:0] bytes[PATHS][POSITIONS];
    logic [7:0] h1[PATHS];
    logic [7:0] h2[PATHS];
    event_kind_t kind[PATHS];
    int window_ptr[PATHS];
    int j1_count[PATHS];
    int j1_position[PATHS][4];
    logic [31:0] words[2][FRAME_WORDS];

    function new(int number);
      this.number = number;
      this.blocks = CELLS;
      for (int p = 0; p < PATHS; p++) j1_count[p] = 0;
    endfunction

    function logic [7:0] cell_byte(int path, int cell_number, int index);
      return bytes[path][16 * cell_number + index];
    endfunction
  endclass

  class sar_frame_source;
    int frames_built;
    int tx_ptr[PATHS];
    int stream[PATHS];
    int jump_offset[PATHS];
    bit ais_window[PATHS];
    int window_ptr[PATHS];
    bit window_checked[PATHS];
    pointer_event_t script[int];
    int errors;

    function new();
      frames_built = 0;
      errors = 0;
      for (int p = 0; p < PATHS; p++) begin
        set_pointer(p, 0);
      end
    endfunction

    // Start the path so that window 0 has J1 at the given offset
    function void set_pointer(int path, int ptr);
      int index;
      index = (SPE_BYTES - ptr) % SPE_BYTES;
      tx_ptr[path] = ptr;
      window_ptr[path] = ptr;
      window_checked[path] = 1'b1;
      stream[path] = (3 * path + 4) * SPE_BYTES + index - 261;
      jump_offset[path] = -1;
      ais_window[path] = 1'b0;
    endfunction

    function void add_event(int path, int frame, event_kind_t kind, int value = 0,
                            logic [9:0] mask = 10'd0, logic [3:0] flag = 4'd0);
      pointer_event_t e;
      e.kind = kind;
      e.value = value;
      e.mask = mask;
      e.flag = flag;
      script[frame * 128 + path] = e;
    endfunction

    function pointer_event_t event_of(int path, int frame);
      pointer_event_t e;
      if (script.exists(frame * 128 + path)) return script[frame * 128 + path];
      e.kind = EV_NORMAL;
      e.value = 0;
      e.mask = 10'd0;
      e.flag = 4'd0;
      return e;
    endfunction

    function int sequence_of(int path);
      return stream[path] / SPE_BYTES;
    endfunction

    function logic [7:0] filler(int path, int frame, int position);
      return mix8(path + 1000, frame, position);
    endfunction

    // Next stream byte, with a check that J1 lands where the window pointer says
    function logic [7:0] next_byte(sar_frame_record record, int path, int offset, int position);
      int frame;
      int index;
      logic [7:0] value;
      frame = record.number;
      index = stream[path] % SPE_BYTES;
      value = spe_byte(path, stream[path] / SPE_BYTES, index);
      if (index == 0 && window_checked[path] && record.j1_count[path] < 4) begin
        record.j1_position[path][record.j1_count[path]] = position;
        record.j1_count[path]++;
      end
      if (index == 0 && window_checked[path]) begin
        if (!(offset == window_ptr[path] || (offset == -1 && window_ptr[path] == 782))) begin
          errors++;
          if (errors <= 10)
            $display("MODEL ERROR source frame %0d path %0d: J1 at offset %0d, pointer %0d",
                     frame, path, offset, window_ptr[path]);
        end
      end
      stream[path]++;
      return value;
    endfunction

    function void fresh_spe(int path);
      stream[path] = (stream[path] / SPE_BYTES + 2) * SPE_BYTES;
      window_checked[path] = 1'b1;
    endfunction

    function sar_frame_record build();
      sar_frame_record record;
      int n;
      record = new(frames_built);
      n = frames_built;

      for (int p = 0; p < PATHS; p++) begin
        pointer_event_t e;
        logic [3:0] nibble;
        logic [9:0] value;
        int old_ptr;
        int new_ptr;
        e = event_of(p, n);

        // Window n-1 in rows 0 to 2
        for (int pos = 0; pos < 261; pos++) begin
          int offset;
          offset = 522 + pos;
          if (ais_window[p]) begin
            record.bytes[p][pos] = 8'hFF;
          end else begin
            if (jump_offset[p] == offset) begin
              fresh_spe(p);
              jump_offset[p] = -1;
            end
            record.bytes[p][pos] = next_byte(record, p, offset, pos);
          end
        end

        // Pointer word of frame n
        old_ptr = tx_ptr[p];
        new_ptr = old_ptr;
        nibble = 4'b0110;
        value = 10'(old_ptr);
        case (e.kind)
          EV_INC: begin
            value = 10'(old_ptr) ^ ((e.mask != 0) ? e.mask : I_BITS);
            new_ptr = (old_ptr == 782) ? 0 : old_ptr + 1;
          end
          EV_DEC: begin
            value = 10'(old_ptr) ^ ((e.mask != 0) ? e.mask : D_BITS);
            new_ptr = (old_ptr == 0) ? 782 : old_ptr - 1;
          end
          EV_FAKE_INC: value = 10'(old_ptr) ^ I_BITS;
          EV_NDF: begin
            nibble = (e.flag != 0) ? e.flag : 4'b1001;
            value = 10'(e.value);
            new_ptr = e.value;
          end
          EV_NEW_POINTER: begin
            value = 10'(e.value);
            new_ptr = e.value;
          end
          EV_RAW: begin
            nibble = e.flag;
            value = 10'(e.value);
          end
          default: ;
        endcase
        record.kind[p] = e.kind;

        if (e.kind == EV_AIS) begin
          record.h1[p] = 8'hFF;
          record.h2[p] = 8'hFF;
          for (int pos = H3_POSITION; pos < POSITIONS; pos++) record.bytes[p][pos] = 8'hFF;
          ais_window[p] = 1'b1;
          window_checked[p] = 1'b0;
          record.window_ptr[p] = -1;
          continue;
        end

        record.h1[p] = {nibble, 2'b00, value[9:8]};
        record.h2[p] = value[7:0];
        ais_window[p] = 1'b0;
        tx_ptr[p] = new_ptr;
        window_ptr[p] = new_ptr;
        record.window_ptr[p] = new_ptr;

        // A jump restarts the stream at the new pointer, and J1 checks wait for it
        if (e.kind == EV_NDF || e.kind == EV_NEW_POINTER) begin
          jump_offset[p] = new_ptr;
          window_checked[p] = 1'b0;
        end

        // H3, stuff byte and window n in rows 3 to 8
        if (e.kind == EV_DEC) record.bytes[p][H3_POSITION] = next_byte(record, p, -1, H3_POSITION);
        else record.bytes[p][H3_POSITION] = filler(p, n, H3_POSITION);
        for (int pos = STUFF_POSITION; pos < POSITIONS; pos++) begin
          int offset;
          offset = pos - STUFF_POSITION;
          if (e.kind == EV_INC && offset == 0) begin
            record.bytes[p][pos] = filler(p, n, pos);
          end else begin
            if (jump_offset[p] == offset) begin
              fresh_spe(p);
              jump_offset[p] = -1;
            end
            record.bytes[p][pos] = next_byte(record, p, offset, pos);
          end
        end
      end

      // Telecom Bus words
      for (int port = 0; port < 2; port++) begin
        for (int t = 0; t < FRAME_WORDS; t++) begin
          int row;
          int column;
          int word;
          int position;
          logic [31:0] data;
          row = t / ROW_WORDS;
          column = (t % ROW_WORDS) / 12;
          word = t % 12;
          position = position_of(row, column);
          for (int j = 0; j < 4; j++) begin
            int path;
            logic [7:0] b;
            path = 48 * port + 4 * word + j;
            if (position >= 0) b = record.bytes[path][position];
            else if (row == 3 && column == 0) b = record.h1[path];
            else if (row == 3 && column == 1) b = record.h2[path];
            else b = mix8(path + 2000, row, column);
            data[31 - 8 * j -: 8] = b;
          end
          record.words[port][t] = data;
        end
      end

      frames_built++;
      return record;
    endfunction
  endclass

  // Pointer interpreter and tagger of the ingress side
  class sar_ingress_model;
    pi_state_t state[PATHS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PATHS; p++) state[p] = pi_default();
    endfunction

    // Mirror of an AHB write into PI_STATE, one bit per byte lane
    function void window_write(int path, bit high, logic [31:0] data, logic [3:0] lanes);
      logic [63:0] word;
      word = state[path];
      for (int j = 0; j < 4; j++) begin
        if (lanes[j]) word[(high ? 32 : 0) + 8 * j +: 8] = data[8 * j +: 8];
      end
      state[path] = pi_state_t'(word);
    endfunction

    local function void clear_counts(int path);
      state[path].cand_cnt = 0;
      state[path].inv_cnt = 0;
      state[path].ndf_cnt = 0;
      state[path].ais_cnt = 0;
    endfunction

    local function void enter(int path, logic [1:0] next_state);
      if (state[path].state != next_state) begin
        state[path].state = next_state;
        clear_counts(path);
      end
    endfunction

    // Returns 1 when cand_cnt reaches 3
    local function bit track_candidate(int path, logic [9:0] value);
      if (state[path].cand == value && state[path].cand_cnt > 0) begin
        if (state[path].cand_cnt < 3) state[path].cand_cnt++;
      end else begin
        state[path].cand = value;
        state[path].cand_cnt = 1;
      end
      return state[path].cand_cnt == 3;
    endfunction

    local function void step_inv(int path);
      if (state[path].inv_cnt < 8) state[path].inv_cnt++;
    endfunction

    local function void accept_pointer(int path, logic [9:0] value);
      state[path].ptr = value;
      state[path].age = 0;
      clear_counts(path);
    endfunction

    // Block 16 decision on the frame's H1 and H2
    function void decide(int path, logic [7:0] h1, logic [7:0] h2);
      logic [3:0] nibble;
      logic [9:0] value;
      logic [9:0] ptr;
      logic [9:0] old_ptr;
      logic [1:0] old_state;
      bit ais_ind, ndf_en, ndf_norm, valid, norm_point, inc_ind, dec_ind, new_point, ndf_point;
      int i_inv;
      int d_inv;
      bit positive;
      bit negative;

      nibble = h1[7:4];
      value = {h1[1:0], h2};
      ptr = state[path].ptr;
      old_ptr = ptr;
      old_state = state[path].state;
      i_inv = popcount10((value ^ ptr) & I_BITS);
      d_inv = popcount10((value ^ ptr) & D_BITS);
      ais_ind = (h1 == 8'hFF) && (h2 == 8'hFF);
      ndf_en = popcount4(~(nibble ^ 4'b1001)) >= 3;
      ndf_norm = popcount4(~(nibble ^ 4'b0110)) >= 3;
      valid = value <= 782;
      norm_point = ndf_norm && valid && value == ptr;
      inc_ind = ndf_norm && i_inv >= 3 && d_inv <= 2;
      dec_ind = ndf_norm && d_inv >= 3 && i_inv <= 2;
      new_point = ndf_norm && valid && value != ptr && !inc_ind && !dec_ind;
      ndf_point = ndf_en && valid;
      positive = 1'b0;
      negative = 1'b0;

      if (old_state == NORM) begin
        if (ais_ind) begin
          if (state[path].ais_cnt < 3) state[path].ais_cnt++;
          state[path].cand_cnt = 0;
          state[path].inv_cnt = 0;
          state[path].ndf_cnt = 0;
          if (state[path].ais_cnt == 3) enter(path, AIS);
        end else if (norm_point) begin
          clear_counts(path);
          if (state[path].age < 3) state[path].age++;
        end else if (inc_ind && state[path].age == 3) begin
          accept_pointer(path, (ptr == 782) ? 10'd0 : ptr + 10'd1);
          positive = 1'b1;
        end else if (dec_ind && state[path].age == 3) begin
          accept_pointer(path, (ptr == 0) ? 10'd782 : ptr - 10'd1);
          negative = 1'b1;
        end else if (ndf_point) begin
          state[path].ptr = value;
          state[path].age = 0;
          if (state[path].ndf_cnt < 8) state[path].ndf_cnt++;
          state[path].cand_cnt = 0;
          state[path].inv_cnt = 0;
          state[path].ais_cnt = 0;
          if (state[path].ndf_cnt == 8) enter(path, LOP);
        end else if (new_point) begin
          if (track_candidate(path, value)) begin
            accept_pointer(path, value);
          end else begin
            step_inv(path);
            state[path].ndf_cnt = 0;
            state[path].ais_cnt = 0;
            if (state[path].inv_cnt == 8) enter(path, LOP);
          end
        end else begin
          step_inv(path);
          state[path].cand_cnt = 0;
          state[path].ndf_cnt = 0;
          state[path].ais_cnt = 0;
          if (state[path].inv_cnt == 8) enter(path, LOP);
        end
      end else begin
        if (ais_ind) begin
          if (old_state == AIS) begin
            clear_counts(path);
          end else begin
            if (state[path].ais_cnt < 3) state[path].ais_cnt++;
            state[path].cand_cnt = 0;
            state[path].inv_cnt = 0;
            if (state[path].ais_cnt == 3) enter(path, AIS);
          end
        end else if (ndf_point && old_state == AIS) begin
          accept_pointer(path, value);
          state[path].state = NORM;
        end else if ((ndf_point && old_state == LOP) || (valid && ndf_norm)) begin
          state[path].inv_cnt = 0;
          state[path].ais_cnt = 0;
          if (track_candidate(path, value)) begin
            accept_pointer(path, value);
            state[path].state = NORM;
          end
        end else begin
          state[path].cand_cnt = 0;
          if (old_state == AIS) begin
            step_inv(path);
            if (state[path].inv_cnt == 8) enter(path, LOP);
          end else begin
            state[path].ais_cnt = 0;
          end
        end
      end

      // Cell 16 result
      state[path].c16_just = positive ? 2'd2 : (negative ? 2'd3 : 2'd1);
      state[path].c16_j1 = 1'b0;
      state[path].c16_j1_byte = 4'd0;
      if (state[path].state == NORM && state[path].ptr <= 9 && !(positive && state[path].ptr == 0)) begin
        state[path].c16_j1 = 1'b1;
        state[path].c16_j1_byte = 4'(6 + state[path].ptr);
      end else if (state[path].state == NORM && negative && old_ptr == 0) begin
        state[path].c16_j1 = 1'b1;
        state[path].c16_j1_byte = 4'd5;
      end else if (old_state == NORM && old_ptr >= 778) begin
        state[path].c16_j1 = 1'b1;
        state[path].c16_j1_byte = 4'(old_ptr - 778);
      end
    endfunction

    // Tag of a cell from the current state (decide first for cell 16)
    function logic [31:0] cell_tag(int path, int cell_number);
      logic [31:0] tag;
      pi_state_t s;
      int position;
      s = state[path];
      tag = '0;
      tag[31:16] = s.conn_tag;
      tag[15:10] = 6'(cell_number);
      tag[2] = (s.state != NORM);
      if (cell_number < 16) begin
        position = int'(s.ptr) - 522;
        if (s.state == NORM && s.ptr >= 522 && position / 16 == cell_number) begin
          tag[7] = 1'b1;
          tag[6:3] = 4'(position % 16);
        end
      end else if (cell_number == 16) begin
        tag[9:8] = s.c16_just;
        tag[7] = s.c16_j1;
        tag[6:3] = s.c16_j1_byte;
      end else begin
        position = 262 + int'(s.ptr);
        if (s.state == NORM && s.ptr <= 521 && position / 16 == cell_number) begin
          tag[7] = 1'b1;
          tag[6:3] = 4'(position % 16);
        end
      end
      return tag;
    endfunction
  endclass

  // SONET receiver for the egress paths
  class sar_egress_receiver;
    int source_path[PATHS];
    int frame_number;
    bit tolerant;
    int excuse_until[PATHS];

    // Pointer tracking
    bit locked[PATHS];
    bit ever_locked[PATHS];
    bit in_ais[PATHS];
    int ptr[PATHS];
    int last_change[PATHS];
    int window_ptr[PATHS];
    bit window_valid[PATHS];

    // SPE assembly, with the egress frame, row and 16-column block of the row that carried each byte
    logic [7:0] spe[PATHS][SPE_BYTES];
    int spe_place[PATHS][SPE_BYTES];
    int spe_count[PATHS];
    bit spe_active[PATHS];
    bit want_j1[PATHS];

    // Results
    int good[PATHS];
    int bad[PATHS];
    int excused[PATHS];
    int abandoned[PATHS];
    int protocol[PATHS];
    int relocks[PATHS];
    int seq_skips[PATHS];
    int justifications[PATHS];
    int last_good_seq[PATHS];
    int last_good_frame[PATHS];
    bit all_ones[PATHS];
    int overhead_errors;
    int errors;
    bit check_overhead;
    bit check_voids;

    // Bytes of judged SPEs by the place that carried them, summed over the paths
    int place_good[int];
    int place_bad[int];

    // Stuff bytes that a positive justification left void, by place
    int place_void[int];

    // Frame capture
    logic [31:0] words[2][FRAME_WORDS];
    logic [7:0] frame_bytes[PATHS][POSITIONS];
    logic [7:0] frame_h1[PATHS];
    logic [7:0] frame_h2[PATHS];

    function new();
      frame_number = 0;
      check_overhead = 1'b1;
      check_voids = 1'b1;
      tolerant = 1'b0;
      overhead_errors = 0;
      errors = 0;
      for (int e = 0; e < PATHS; e++) begin
        source_path[e] = e;
        excuse_until[e] = -1;
        good[e] = 0;
        bad[e] = 0;
        excused[e] = 0;
        abandoned[e] = 0;
        protocol[e] = 0;
        relocks[e] = 0;
        seq_skips[e] = 0;
        justifications[e] = 0;
        last_good_seq[e] = -1;
        last_good_frame[e] = -1;
        ever_locked[e] = 1'b0;
        unlock(e);
      end
    endfunction

    function void unlock(int e);
      locked[e] = 1'b0;
      in_ais[e] = 1'b0;
      window_valid[e] = 1'b0;
      spe_active[e] = 1'b0;
      want_j1[e] = 1'b0;
      last_good_seq[e] = -1;
    endfunction

    // Egress frame, row and block of the row (columns 3 to 18 are block 0) of a payload position
    function int place_of(int position);
      int word;
      word = column_word_of(position);
      if (position == H3_POSITION) return -1;
      return frame_number * 100 + (word / ROW_WORDS) * 10 + ((word % ROW_WORDS) / 12 - 3) / 16;
    endfunction

    function bit excusing(int e);
      return tolerant || frame_number <= excuse_until[e];
    endfunction

    function void fault(int e, string what);
      if (excusing(e)) begin
        excused[e]++;
        return;
      end
      errors++;
      if (errors <= 12) $display("EGRESS ERROR frame %0d path %0d: %s", frame_number, e, what);
    endfunction

    function void abandon(int e);
      if (spe_active[e]) abandoned[e]++;
      spe_active[e] = 1'b0;
      want_j1[e] = 1'b0;
    endfunction

    // Describe a mismatch as the stream slipping by a few bytes, where it does
    function string slip_of(int e, int source, int seq_number, int first_index);
      for (int shift = -3; shift <= 3; shift++) begin
        int matched;
        if (shift == 0) continue;
        matched = 0;
        for (int i = first_index; i < first_index + 8 && i < SPE_BYTES; i++) begin
          if (i + shift >= 1 && i + shift < SPE_BYTES && spe[e][i] === spe_byte(source, seq_number, i + shift))
            matched++;
        end
        if (matched >= 6 || (first_index > SPE_BYTES - 8 && matched >= 2)) begin
          if (shift > 0) return $sformatf(", from there the stream runs %0d bytes ahead (bytes lost)", shift);
          return $sformatf(", from there the stream runs %0d bytes behind (bytes added)", -shift);
        end
      end
      return "";
    endfunction

    function void judge(int e);
      int seq_number;
      int source;
      int mismatches;
      int first_index;
      logic [7:0] expected;
      source = source_path[e];
      seq_number = spe[e][0];
      mismatches = 0;
      first_index = -1;
      for (int i = 1; i < SPE_BYTES; i++) begin
        if (spe[e][i] !== spe_byte(source, seq_number, i)) begin
          if (mismatches == 0) first_index = i;
          mismatches++;
        end
      end
      for (int i = 0; i < SPE_BYTES; i++) begin
        if (spe_place[e][i] < 0) continue;
        if (i == 0 || spe[e][i] === spe_byte(source, seq_number, i)) begin
          if (place_good.exists(spe_place[e][i])) place_good[spe_place[e][i]]++;
          else place_good[spe_place[e][i]] = 1;
        end else begin
          if (place_bad.exists(spe_place[e][i])) place_bad[spe_place[e][i]]++;
          else place_bad[spe_place[e][i]] = 1;
        end
      end
      if (mismatches == 0) begin
        if (last_good_seq[e] >= 0 && seq_number != ((last_good_seq[e] + 1) & 255)) begin
          if (excusing(e)) excused[e]++;
          else begin
            seq_skips[e]++;
            fault(e, $sformatf("SPE sequence %0d follows %0d", seq_number, last_good_seq[e]));
          end
        end
        good[e]++;
        last_good_seq[e] = seq_number;
        last_good_frame[e] = frame_number;
      end else begin
        expected = spe_byte(source, seq_number, first_index);
        if (excusing(e)) excused[e]++;
        else begin
          bad[e]++;
          fault(e, $sformatf("SPE %0d from path %0d: %0d bytes differ, first at index %0d expected %02h got %02h%s",
                             seq_number, source, mismatches, first_index, expected, spe[e][first_index],
                             slip_of(e, source, seq_number, first_index)));
        end
        last_good_seq[e] = -1;
      end
    endfunction

    function void feed(int e, logic [7:0] value, bit is_j1, int place);
      if (is_j1) begin
        if (spe_active[e]) begin
          if (excusing(e)) excused[e]++;
          else begin
            bad[e]++;
            fault(e, $sformatf("J1 after %0d bytes of an SPE", spe_count[e]));
          end
        end
        spe[e][0] = value;
        spe_place[e][0] = place;
        spe_count[e] = 1;
        spe_active[e] = 1'b1;
        want_j1[e] = 1'b0;
        return;
      end
      if (want_j1[e]) begin
        want_j1[e] = 1'b0;
        fault(e, "no J1 after a complete SPE");
        return;
      end
      if (!spe_active[e]) return;
      spe[e][spe_count[e]] = value;
      spe_place[e][spe_count[e]] = place;
      spe_count[e]++;
      if (spe_count[e] == SPE_BYTES) begin
        spe_active[e] = 1'b0;
        want_j1[e] = 1'b1;
        judge(e);
      end
    endfunction

    // Unpack the captured frame words, check the unused overhead and run every path
    function void process_frame();
      for (int port = 0; port < 2; port++) begin
        for (int t = 0; t < FRAME_WORDS; t++) begin
          int row;
          int column;
          int position;
          row = t / ROW_WORDS;
          column = (t % ROW_WORDS) / 12;
          position = position_of(row, column);
          for (int j = 0; j < 4; j++) begin
            int path;
            logic [7:0] b;
            path = 48 * port + 4 * (t % 12) + j;
            b = words[port][t][31 - 8 * j -: 8];
            if (position >= 0) frame_bytes[path][position] = b;
            else if (row == 3 && column == 0) frame_h1[path] = b;
            else if (row == 3 && column == 1) frame_h2[path] = b;
            else if (check_overhead && b != 8'h00) begin
              overhead_errors++;
              if (overhead_errors <= 4)
                $display("EGRESS ERROR frame %0d: overhead byte row %0d column %0d slot %0d is %02h",
                         frame_number, row, column, path, b);
            end
          end
        end
      end
      for (int e = 0; e < PATHS; e++) receive(e, frame_h1[e], frame_h2[e]);
      frame_number++;
    endfunction

    // One egress frame of one path
    function void receive(int e, logic [7:0] h1, logic [7:0] h2);
      logic [3:0] nibble;
      logic [9:0] value;
      int old_ptr;
      bit increment;
      bit decrement;
      bit ones;

      // Window m-1 in rows 0 to 2
      for (int pos = 0; pos < 261; pos++) begin
        if (window_valid[e]) feed(e, frame_bytes[e][pos], window_ptr[e] == 522 + pos, place_of(pos));
      end

      ones = (h1 == 8'hFF) && (h2 == 8'hFF);
      for (int pos = STUFF_POSITION; pos < POSITIONS; pos++) ones = ones && (frame_bytes[e][pos] == 8'hFF);
      all_ones[e] = ones;

      // Pointer word
      increment = 1'b0;
      decrement = 1'b0;
      old_ptr = ptr[e];
      nibble = h1[7:4];
      value = {h1[1:0], h2};
      if (h1 == 8'hFF && h2 == 8'hFF) begin
        abandon(e);
        in_ais[e] = 1'b1;
        window_valid[e] = 1'b0;
        last_good_seq[e] = -1;
        return;
      end
      if (h1[3:2] != 2'b00) fault(e, $sformatf("H1 %02h has SS bits set", h1));
      if (nibble == 4'b1001 && value <= 782) begin
        abandon(e);
        if (ever_locked[e] && locked[e] && !in_ais[e]) begin
          if (excusing(e)) excused[e]++;
          else relocks[e]++;
        end
        ptr[e] = value;
        locked[e] = 1'b1;
        ever_locked[e] = 1'b1;
        in_ais[e] = 1'b0;
        last_change[e] = frame_number;
        last_good_seq[e] = -1;
      end else if (nibble == 4'b0110 && value <= 782 && (!locked[e] || in_ais[e])) begin
        abandon(e);
        ptr[e] = value;
        locked[e] = 1'b1;
        ever_locked[e] = 1'b1;
        in_ais[e] = 1'b0;
        last_change[e] = frame_number;
        last_good_seq[e] = -1;
      end else if (nibble == 4'b0110 && locked[e] && value == 10'(ptr[e])) begin
      end else if (nibble == 4'b0110 && locked[e] && value == (10'(ptr[e]) ^ I_BITS)) begin
        if (frame_number - last_change[e] < 4)
          fault(e, $sformatf("increment %0d frames after the last pointer change", frame_number - last_change[e]));
        increment = 1'b1;
        justifications[e]++;
        if (place_void.exists(place_of(STUFF_POSITION))) place_void[place_of(STUFF_POSITION)]++;
        else place_void[place_of(STUFF_POSITION)] = 1;
        ptr[e] = (ptr[e] == 782) ? 0 : ptr[e] + 1;
        last_change[e] = frame_number;
      end else if (nibble == 4'b0110 && locked[e] && value == (10'(ptr[e]) ^ D_BITS)) begin
        if (frame_number - last_change[e] < 4)
          fault(e, $sformatf("decrement %0d frames after the last pointer change", frame_number - last_change[e]));
        decrement = 1'b1;
        justifications[e]++;
        ptr[e] = (ptr[e] == 0) ? 782 : ptr[e] - 1;
        last_change[e] = frame_number;
      end else begin
        if (excusing(e)) excused[e]++;
        else begin
          protocol[e]++;
          fault(e, $sformatf("pointer word %02h %02h with pointer %0d", h1, h2, ptr[e]));
        end
        unlock(e);
        return;
      end

      // Egress voids are sent as all-ones
      if (check_voids && !decrement && frame_bytes[e][H3_POSITION] !== 8'hFF)
        fault(e, $sformatf("void H3 sent as %02h", frame_bytes[e][H3_POSITION]));
      if (check_voids && increment && frame_bytes[e][STUFF_POSITION] !== 8'hFF)
        fault(e, $sformatf("void stuff byte sent as %02h", frame_bytes[e][STUFF_POSITION]));

      // H3, stuff byte and window m
      if (decrement) feed(e, frame_bytes[e][H3_POSITION], old_ptr == 0, -1);
      for (int pos = STUFF_POSITION; pos < POSITIONS; pos++) begin
        if (!(increment && pos == STUFF_POSITION))
          feed(e, frame_bytes[e][pos], ptr[e] == pos - STUFF_POSITION, place_of(pos));
      end
      window_ptr[e] = ptr[e];
      window_valid[e] = 1'b1;
    endfunction

    // A path keeps rate when its SPEs arrive intact and in sequence up to the last frames
    function bit at_rate(int e, int since_frame);
      return bad[e] == 0 && protocol[e] == 0 && relocks[e] == 0 && seq_skips[e] == 0 &&
             good[e] >= 2 && last_good_frame[e] >= since_frame;
    endfunction
  endclass

  // Egress cell port and the four-cell store of each path. A beat with
  // fi_last low always starts a new cell, so a first beat whose second never
  // comes is dropped: it changes no stored cell, no write count and no count.
  class sar_egress_stores;
    logic [127:0] cells[PATHS][4];
    logic [7:0] sides[PATHS][4];
    logic [3:0] write_count[PATHS];
    bit first_waiting;
    logic [63:0] first_data;
    logic [31:0] first_tag;
    int lone_beats;
    int lone_seconds;
    int discards;
    int overflows;

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PATHS; p++) begin
        write_count[p] = '0;
        for (int s = 0; s < 4; s++) begin
          cells[p][s] = 'x;
          sides[p][s] = 'x;
        end
      end
      first_waiting = 1'b0;
      first_data = 'x;
      first_tag = 'x;
    endfunction

    function void take(logic [63:0] data, logic [31:0] tag, bit last);
      int path;
      if (!last) begin
        if (first_waiting) lone_beats++;
        first_waiting = 1'b1;
        first_data = data;
        first_tag = tag;
        return;
      end

      // A second beat with no first beat before it is dropped
      if (!first_waiting) begin
        lone_seconds++;
        return;
      end
      first_waiting = 1'b0;
      path = int'(first_tag[22:16]);
      if (path >= PATHS) begin
        discards++;
        return;
      end

      // A fifth unread cell takes the slot of the oldest
      cells[path][write_count[path][1:0]] = {first_data, data};
      sides[path][write_count[path][1:0]] = first_tag[9:2];
      write_count[path]++;
    endfunction

    function int unread(int path, logic [3:0] rd_count);
      return int'(4'(write_count[path] - rd_count));
    endfunction

    // A generator visit counts one overflow however many cells came past the fourth
    function bit visit(int path, logic [3:0] rd_count);
      if (unread(path, rd_count) <= 4) return 1'b0;
      overflows++;
      return 1'b1;
    endfunction

    // Cell n cells back from the write count, 1 to 4
    function logic [127:0] cell_back(int path, int n);
      return cells[path][2'(int'(write_count[path]) - n)];
    endfunction
  endclass

endpackage
