// Self-check of the reference model: tagger against source, receiver against source frames
module sar_model_check;
  import sar_model_pkg::*;

  localparam int FRAMES = 9;

  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) $display("MODEL CHECK FAILED: %s", what);
  endfunction

  // Egress stores with a lone first beat into a full store, then a fifth cell
  task automatic check_stores();
    sar_egress_stores stores;
    logic [127:0] kept[4];
    stores = new();
    for (int c = 0; c < 4; c++) begin
      kept[c] = {32'(c), 32'h0, 32'(c), 32'h1};
      stores.take(kept[c][127:64], {9'h0, 7'd5, 16'h0}, 1'b0);
      stores.take(kept[c][63:0], {9'h0, 7'd5, 16'h0}, 1'b1);
    end
    stores.take(64'hFEED_0001_FEED_0001, {9'h0, 7'd6, 16'h0}, 1'b0);
    stores.take(64'hFEED_0002_FEED_0002, {9'h0, 7'd6, 16'h0}, 1'b1);
    stores.take(64'hDEAD_BEEF_DEAD_BEEF, {9'h0, 7'd5, 6'd3, 8'h01, 2'b00}, 1'b0);
    stores.take(64'h1111_2222_3333_4444, {9'h0, 7'd100, 16'h0}, 1'b0);
    stores.take(64'h5555_6666_7777_8888, {9'h0, 7'd100, 16'h0}, 1'b1);
    stores.take(64'hDEAD_BEEF_DEAD_BEEF, {9'h0, 7'd5, 16'h0}, 1'b0);
    for (int c = 0; c < 4; c++) begin
      if (stores.cell_back(5, 4 - c) !== kept[c] || stores.sides[5][c] !== 8'h0)
        fail($sformatf("cell %0d of a full store changed by a lone first beat", c));
    end
    if (stores.write_count[5] != 4'd4 || stores.write_count[6] != 4'd1)
      fail($sformatf("write counts %0d and %0d after a lone first beat", stores.write_count[5], stores.write_count[6]));
    if (stores.visit(5, 4'd0)) fail("a full store with a lone first beat counted an overflow");
    if (stores.discards != 1) fail($sformatf("%0d discards after one cell for path 100", stores.discards));
    if (stores.lone_beats != 1) fail($sformatf("%0d lone first beats after one", stores.lone_beats));
    stores.take(64'hCAFE_0001_CAFE_0001, {9'h0, 7'd5, 16'h0}, 1'b0);
    stores.take(64'hCAFE_0002_CAFE_0002, {9'h0, 7'd5, 16'h0}, 1'b1);
    if (stores.lone_beats != 2) fail("a first beat followed by a new cell was not dropped");
    if (!stores.visit(5, 4'd0) || stores.overflows != 1 || stores.discards != 1)
      fail($sformatf("a fifth unread cell gave %0d overflows and %0d discards", stores.overflows, stores.discards));
    if (stores.cell_back(5, 1) !== {64'hCAFE_0001_CAFE_0001, 64'hCAFE_0002_CAFE_0002} ||
        stores.cell_back(5, 4) !== kept[1])
      fail("the fifth cell did not take the oldest slot");

    // Lone second beats, right after a cell and for a path of 96 or above
    stores.take(64'h0BAD_0001_0BAD_0001, {9'h0, 7'd6, 16'h0}, 1'b1);
    stores.take(64'h0BAD_0002_0BAD_0002, {9'h0, 7'd100, 16'h0}, 1'b1);
    if (stores.write_count[5] != 4'd5 || stores.write_count[6] != 4'd1 || stores.discards != 1 ||
        stores.lone_seconds != 2 || stores.cell_back(5, 1) !== {64'hCAFE_0001_CAFE_0001, 64'hCAFE_0002_CAFE_0002})
      fail($sformatf("lone second beats changed a store or a count (write counts %0d and %0d, %0d discards)",
                     stores.write_count[5], stores.write_count[6], stores.discards));
  endtask

  // Pointer cases shared by both checks
  function automatic void script_common(sar_frame_source source, ref int base_ptr[PATHS], input int first);
    int start_ptr[16] = '{0, 782, 0, 782, 9, 10, 521, 522, 777, 778, 300, 700, 5, 600, 100, 250};
    for (int p = 0; p < PATHS; p++) base_ptr[p] = (p * 97 + 13) % SPE_BYTES;
    for (int i = 0; i < 16; i++) base_ptr[i] = start_ptr[i];
    for (int p = 0; p < PATHS; p++) source.set_pointer(p, base_ptr[p]);

    // Justifications at the pointer ends
    source.add_event(0, first, EV_INC);
    source.add_event(1, first, EV_INC);
    source.add_event(2, first, EV_DEC);
    source.add_event(3, first, EV_DEC);
    source.add_event(4, first, EV_INC);
    source.add_event(5, first, EV_DEC);
    source.add_event(6, first, EV_INC);
    source.add_event(7, first, EV_DEC);
    source.add_event(8, first, EV_INC);
    source.add_event(9, first, EV_DEC);
    source.add_event(1, first + 4, EV_INC);
    source.add_event(2, first + 4, EV_DEC);
    source.add_event(0, first + 5, EV_DEC);

    // New data flag jumps
    source.add_event(10, first + 1, EV_NDF, 40);
    source.add_event(11, first + 1, EV_NDF, 650);
    source.add_event(12, first + 2, EV_NDF, 779);
    source.add_event(13, first + 1, EV_NDF, 3);
    for (int p = 20; p < 40; p++) source.add_event(p, first + 1 + p % 4, (p % 2) ? EV_INC : EV_DEC);
  endfunction

  sar_frame_source source;
  sar_ingress_model ingress;
  sar_egress_receiver receiver;
  sar_frame_record record;
  int base_ptr[PATHS];
  int predicted[$];
  int actual[$];
  int total_good;
  pg_state_t generator;
  int readings[6] = '{36, 20, 36, 52, 19, 70};
  int lowest_after[6] = '{36, 20, 20, 20, 19, 19};
  pointer_action_t j1_actions[3] = '{POINTER_KEEP, POINTER_INC, POINTER_DEC};
  pointer_action_t expected_action[6] = '{POINTER_KEEP, POINTER_INC, POINTER_INC, POINTER_INC, POINTER_INC,
                                          POINTER_INC};

  initial begin
    // Tagger against the source's J1 placement
    source = new();
    ingress = new();
    script_common(source, base_ptr, 1);
    source.add_event(14, 2, EV_INC, 0, 10'h2A0);
    source.add_event(15, 2, EV_DEC, 0, 10'h150);
    source.add_event(16, 2, EV_NDF, 200, 10'd0, 4'b1000);
    source.add_event(17, 2, EV_FAKE_INC);
    source.add_event(18, 1, EV_INC);
    source.add_event(18, 2, EV_FAKE_INC);
    source.add_event(19, 1, EV_RAW, 1023, 10'd0, 4'b0110);

    for (int p = 0; p < PATHS; p++) begin
      ingress.state[p].state = NORM;
      ingress.state[p].ptr = 10'(base_ptr[p]);
      ingress.state[p].age = 2'd3;
    end
    ingress.state[17].age = 2'd0;

    for (int n = 0; n < FRAMES; n++) begin
      record = source.build();
      for (int p = 0; p < PATHS; p++) begin
        predicted.delete();
        for (int k = 0; k < CELLS; k++) begin
          logic [31:0] tag;
          if (k == 16) ingress.decide(p, record.h1[p], record.h2[p]);
          tag = ingress.cell_tag(p, k);
          if (tag[7]) predicted.push_back(16 * k + int'(tag[6:3]));
          if (k != 16 && tag[9:8] != 0) fail($sformatf("frame %0d path %0d cell %0d has a justification code", n, p, k));
        end
        actual.delete();
        for (int i = 0; i < record.j1_count[p]; i++) actual.push_back(record.j1_position[p][i]);
        if (predicted != actual)
          fail($sformatf("frame %0d path %0d: tags name J1 at %p, source placed it at %p (event %s)",
                         n, p, predicted, actual, record.kind[p].name()));
      end
    end
    if (source.errors != 0) fail($sformatf("source placed %0d J1 bytes off their pointer", source.errors));
    if (ingress.state[17].inv_cnt != 0 || ingress.state[17].ptr != 10'(base_ptr[17]))
      fail("refused increment changed the pointer of path 17");
    if (ingress.state[19].state != NORM || ingress.state[19].ptr != 10'(base_ptr[19]))
      fail("one invalid pointer moved path 19");

    // Alarm sequences on a fresh source
    source = new();
    ingress = new();
    for (int p = 0; p < 4; p++) begin
      source.set_pointer(p, 100 + p);
      ingress.state[p].state = NORM;
      ingress.state[p].ptr = 10'(100 + p);
      ingress.state[p].age = 2'd3;
    end
    for (int n = 1; n <= 8; n++) source.add_event(0, n, EV_RAW, 1023, 10'd0, 4'b0110);
    for (int n = 1; n <= 3; n++) source.add_event(1, n, EV_AIS);
    source.add_event(1, 4, EV_NDF, 500);
    source.add_event(2, 1, EV_NEW_POINTER, 400);
    for (int n = 1; n <= 8; n++) source.add_event(3, n, EV_NDF, 100 + 3);
    for (int n = 0; n < 12; n++) begin
      record = source.build();
      for (int p = 0; p < 4; p++) void'(ingress.cell_tag(p, 0));
      for (int p = 0; p < 4; p++) ingress.decide(p, record.h1[p], record.h2[p]);
      if (n == 7 && ingress.state[0].state != NORM) fail("path 0 left NORM before eight invalid pointers");
      if (n == 8 && ingress.state[0].state != LOP) fail("path 0 not in LOP after eight invalid pointers");
      if (n == 2 && ingress.state[1].state != NORM) fail("path 1 in AIS after two all-ones frames");
      if (n == 3 && ingress.state[1].state != AIS) fail("path 1 not in AIS after three all-ones frames");
      if (n == 4 && (ingress.state[1].state != NORM || ingress.state[1].ptr != 500))
        fail("path 1 did not take the NDF pointer out of AIS");
      if (n == 2 && ingress.state[2].ptr != 101 + 1) fail("path 2 took the new pointer too early");
      if (n == 3 && ingress.state[2].ptr != 400) fail("path 2 did not take the new pointer after three frames");
      if (n == 8 && ingress.state[3].state != LOP) fail("path 3 not in LOP after eight NDF");
      if (n == 11 && ingress.state[0].state != NORM) fail("path 0 did not recover after three valid pointers");
    end

    // Receiver on the source's own frames
    source = new();
    receiver = new();
    script_common(source, base_ptr, 5);
    receiver.check_overhead = 1'b0;
    receiver.check_voids = 1'b0;
    for (int p = 10; p < 14; p++) receiver.excuse_until[p] = 8;
    for (int n = 0; n < FRAMES + 4; n++) begin
      record = source.build();
      receiver.words = record.words;
      receiver.process_frame();
    end
    total_good = 0;
    for (int e = 0; e < PATHS; e++) begin
      total_good += receiver.good[e];
      if (receiver.bad[e] != 0 || receiver.protocol[e] != 0 || receiver.seq_skips[e] != 0 || receiver.relocks[e] > 1)
        fail($sformatf("receiver path %0d: bad %0d protocol %0d skips %0d relocks %0d", e, receiver.bad[e],
                       receiver.protocol[e], receiver.seq_skips[e], receiver.relocks[e]));
      if (receiver.good[e] < FRAMES) fail($sformatf("receiver path %0d: only %0d good SPEs", e, receiver.good[e]));
    end
    if (receiver.errors != 0) fail("receiver reported errors");

    // The receiver must notice a corrupted byte
    $display("model check: one byte of frame 2 corrupted, the receiver must report it");
    source = new();
    receiver = new();
    receiver.check_overhead = 1'b0;
    receiver.check_voids = 1'b0;
    for (int n = 0; n < 4; n++) begin
      record = source.build();
      if (n == 2) record.words[1][5000] ^= 32'h0010_0000;
      receiver.words = record.words;
      receiver.process_frame();
    end
    if (receiver.errors != 1) fail($sformatf("receiver found %0d errors in a frame with one bad byte", receiver.errors));

    check_stores();

    // Generator rules on a path whose readings differ by a cell within a frame
    generator = pg_default();
    if (generator.low_fill != LOW_FILL_START || generator.run || generator.aligned)
      fail($sformatf("default generator state %08h", generator));
    generator.run = 1'b1;
    generator.aligned = 1'b1;
    generator.age = 2'd3;
    generator.rd_count = 4'd5;
    generator.rd_offset = 4'd8;
    if (store_fill(4'd8, generator) != START_FILL) fail("fill of three cells at offset 8");
    if (store_fill(4'd5, generator) != -8) fail("fill of an empty store at offset 8");
    if (store_fill(4'd4, generator) != 232) fail("fill across the write count wrap");
    foreach (readings[i]) begin
      if (pointer_action(generator, readings[i]) != expected_action[i])
        fail($sformatf("block 16 reading %0d after a lowest reading %0d gave %s, expected %s", readings[i],
                       generator.low_fill, pointer_action(generator, readings[i]).name(),
                       expected_action[i].name()));
      generator.low_fill = next_low_fill(generator, readings[i], 1'b0, 1'b0);
      if (generator.low_fill != 6'(lowest_after[i]))
        fail($sformatf("lowest fill %0d after reading %0d, expected %0d", generator.low_fill, readings[i],
                       lowest_after[i]));
    end
    if (next_low_fill(generator, 30, 1'b1, 1'b0) != LOW_FILL_START) fail("block 16 did not start a new frame");
    if (next_low_fill(generator, 30, 1'b0, 1'b1) != LOW_FILL_START) fail("an overflow kept the old readings");

    // Band edges, with the lowest reading taken before block 16 and in it
    for (int low = 0; low < 64; low++) begin
      for (int fill = -15; fill <= 70; fill++) begin
        pointer_action_t want;
        int lowest;
        generator.low_fill = 6'(low);
        lowest = (fill < low) ? ((fill < 0) ? 0 : fill) : low;
        want = (lowest < 36) ? POINTER_INC : ((lowest > 44) ? POINTER_DEC : POINTER_KEEP);
        if (pointer_action(generator, fill) != want)
          fail($sformatf("lowest reading %0d and block 16 reading %0d gave %s", low, fill,
                         pointer_action(generator, fill).name()));
      end
    end

    // Rules taken before the fill
    generator.low_fill = 6'd10;
    generator.age = 2'd2;
    if (pointer_action(generator, 10) != POINTER_KEEP) fail("justified before age 3");
    generator.age = 2'd3;
    generator.ndf = 1'b1;
    if (pointer_action(generator, 10) != POINTER_NDF) fail("NDF not sent first");
    generator.force_ais = 1'b1;
    if (pointer_action(generator, 10) != POINTER_AIS) fail("forced AIS not sent");
    generator.force_ais = 1'b0;
    generator.aligned = 1'b0;
    if (pointer_action(generator, 10) != POINTER_AIS) fail("path AIS not sent before J1");
    generator.aligned = 1'b1;
    generator.run = 1'b0;
    if (pointer_action(generator, 10) != POINTER_AIS) fail("path AIS not sent before the start");
    if (next_low_fill(generator, 10, 1'b0, 1'b0) != LOW_FILL_START) fail("a path not running kept a reading");

    // J1 found in block 16 against the next J1, 783 data bytes on. Frame n
    // voids H3 unless it is negatively justified and the stuff byte if it is
    // positively justified. Frame n+1 is not justified.
    foreach (j1_actions[a]) begin
      for (int q = 256; q <= 270; q++) begin
        int left;
        int frame;
        int position;
        int expected;
        if (q == H3_POSITION) continue;
        left = SPE_BYTES;
        frame = 0;
        position = q;
        while (left > 0) begin
          position++;
          if (position == POSITIONS) begin
            position = 0;
            frame++;
          end
          if (position == H3_POSITION && !(frame == 0 && j1_actions[a] == POINTER_DEC)) continue;
          if (position == STUFF_POSITION && frame == 0 && j1_actions[a] == POINTER_INC) continue;
          left--;
        end
        if (frame == 1 && position < H3_POSITION) expected = position + 522;
        else expected = position - STUFF_POSITION;
        if (j1_pointer(q, j1_actions[a]) != expected)
          fail($sformatf("J1 at position %0d with block 16 %s gave pointer %0d, the next J1 needs %0d", q,
                         j1_actions[a].name(), j1_pointer(q, j1_actions[a]), expected));
      end
    end

    $display("model check: %0d good SPEs over %0d paths", total_good, PATHS);
    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d)", failures);
    $finish;
  end

endmodule
