// STS-1 segmentation and reassembly engine for two STS-48 Telecom Bus ports
module mudbanker_sar #(
  parameter int ALIGN_LANES = 4
) (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic [31:0] tbi_data0,
  input  logic [31:0] tbi_data1,
  input  logic        tbi_j0,

  output logic [31:0] tbo_data0,
  output logic [31:0] tbo_data1,
  output logic        tbo_j0,
  input  logic        tbo_fp,

  output logic        fo_valid,
  input  logic        fo_ready,
  output logic [63:0] fo_data,
  output logic [31:0] fo_tag,
  output logic        fo_last,

  input  logic        fi_valid,
  output logic        fi_ready,
  input  logic [63:0] fi_data,
  input  logic [31:0] fi_tag,
  input  logic        fi_last,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets and holds
  logic line_rst_sync_n;
  logic fab_rst_sync_n;
  logic fab_rst_in_line_n;
  logic line_rst_in_fab_n;
  logic line_hold;
  logic fab_hold;

  reset_sync u_line_reset_sync (
    .clk       (line_clk),
    .rst_in_n  (line_rst_n),
    .test_mode (test_mode),
    .rst_out_n (line_rst_sync_n)
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // The other domain's reset is caught at the clear pins of a reset_sync on
  // the receiving clock, so a pulse shorter than that clock's period still
  // holds the catch low for a whole cycle. The catch then enters the hold
  // through a synchronizer, so a hold asserts and releases on an edge of its
  // own clock. The domain's own reset clears the hold into the held state.
  logic fab_rst_caught_n;
  logic line_rst_caught_n;

  reset_sync u_fab_reset_catch (
    .clk       (line_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_caught_n)
  );

  reset_sync u_line_reset_catch (
    .clk       (fab_clk),
    .rst_in_n  (line_rst_n),
    .test_mode (test_mode),
    .rst_out_n (line_rst_caught_n)
  );

  sync_bit u_fab_reset_in_line (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (fab_rst_caught_n),
    .q     (fab_rst_in_line_n)
  );

  sync_bit u_line_reset_in_fab (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (line_rst_caught_n),
    .q     (line_rst_in_fab_n)
  );

  assign line_hold = ~fab_rst_in_line_n;
  assign fab_hold  = ~line_rst_in_fab_n;

  // Ingress: line writer and row buffer
  logic        rbi_wr_en;
  logic [8:0]  rbi_wr_addr;
  logic [31:0] rbi_wr_data0;
  logic [31:0] rbi_wr_data1;
  logic        rbi_rd_en;
  logic [8:0]  rbi_rd_addr;
  logic [31:0] rbi_rd_data0;
  logic [31:0] rbi_rd_data1;
  logic [5:0]  ing_hdr_block0;
  logic [5:0]  ing_hdr_block1;
  logic [1:0]  ing_wr_gray;

  ing_line_writer u_ing_line_writer (
    .clk         (line_clk),
    .rst_n       (line_rst_sync_n),
    .hold        (line_hold),
    .tbi_data0   (tbi_data0),
    .tbi_data1   (tbi_data1),
    .tbi_j0      (tbi_j0),
    .rb_wr_en    (rbi_wr_en),
    .rb_wr_addr  (rbi_wr_addr),
    .rb_wr_data0 (rbi_wr_data0),
    .rb_wr_data1 (rbi_wr_data1),
    .hdr_block0  (ing_hdr_block0),
    .hdr_block1  (ing_hdr_block1),
    .wr_gray     (ing_wr_gray)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b0)) u_rbi0 (
    .wr_clk  (line_clk),
    .wr_en   (rbi_wr_en),
    .wr_addr (rbi_wr_addr),
    .wr_data (rbi_wr_data0),
    .wr_mask ({32{1'b1}}),
    .rd_clk  (fab_clk),
    .rd_en   (rbi_rd_en),
    .rd_addr (rbi_rd_addr),
    .rd_data (rbi_rd_data0),
    .scan_en (scan_en)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b0)) u_rbi1 (
    .wr_clk  (line_clk),
    .wr_en   (rbi_wr_en),
    .wr_addr (rbi_wr_addr),
    .wr_data (rbi_wr_data1),
    .wr_mask ({32{1'b1}}),
    .rd_clk  (fab_clk),
    .rd_en   (rbi_rd_en),
    .rd_addr (rbi_rd_addr),
    .rd_data (rbi_rd_data1),
    .scan_en (scan_en)
  );

  // Ingress: transposer, interpreter and cell port
  logic        all_init_done;
  logic        pi_init_done;
  logic        pg_init_done;
  logic        cp_init_done;
  logic        group_start;
  logic [5:0]  group_block;
  logic [3:0]  group_index;
  logic        group_bank;
  logic        group_abort;
  logic [63:0] head_h1;
  logic [63:0] head_h2;
  logic        group_busy;
  logic        tag_valid;
  logic        tag_bank;
  logic [2:0]  tag_cell;
  logic [15:0] tag_conn;
  logic [7:0]  tag_info;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [31:0] beat_tag;
  logic        beat_last;
  logic        ing_locked;
  logic [6:0]  ing_drop_add;
  logic        pi_en;
  logic        pi_we;
  logic [7:0]  pi_addr;
  logic [63:0] pi_wdata;
  logic [63:0] pi_wmask;
  logic [63:0] pi_rdata;
  logic        pi_req;
  logic        pi_req_we;
  logic [7:0]  pi_req_addr;
  logic [63:0] pi_req_wdata;
  logic [63:0] pi_req_wmask;
  logic        pi_ack;
  logic [63:0] pi_ack_rdata;

  assign all_init_done = pi_init_done & pg_init_done & cp_init_done;

  ing_transposer u_ing_transposer (
    .clk         (fab_clk),
    .rst_n       (fab_rst_sync_n),
    .hold        (fab_hold),
    .init_done   (all_init_done),
    .scan_en     (scan_en),
    .wr_gray     (ing_wr_gray),
    .hdr_block0  (ing_hdr_block0),
    .hdr_block1  (ing_hdr_block1),
    .rb_rd_en    (rbi_rd_en),
    .rb_rd_addr  (rbi_rd_addr),
    .rb_rd_data0 (rbi_rd_data0),
    .rb_rd_data1 (rbi_rd_data1),
    .group_start (group_start),
    .group_block (group_block),
    .group_index (group_index),
    .group_bank  (group_bank),
    .group_abort (group_abort),
    .head_h1     (head_h1),
    .head_h2     (head_h2),
    .group_busy  (group_busy),
    .tag_valid   (tag_valid),
    .tag_bank    (tag_bank),
    .tag_cell    (tag_cell),
    .tag_conn    (tag_conn),
    .tag_info    (tag_info),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_tag    (beat_tag),
    .beat_last   (beat_last),
    .locked      (ing_locked),
    .drop_add    (ing_drop_add)
  );

  ptr_interpreter u_ptr_interpreter (
    .clk         (fab_clk),
    .rst_n       (fab_rst_sync_n),
    .group_start (group_start),
    .group_block (group_block),
    .group_index (group_index),
    .group_bank  (group_bank),
    .group_abort (group_abort),
    .head_h1     (head_h1),
    .head_h2     (head_h2),
    .group_busy  (group_busy),
    .tag_valid   (tag_valid),
    .tag_bank    (tag_bank),
    .tag_cell    (tag_cell),
    .tag_conn    (tag_conn),
    .tag_info    (tag_info),
    .pi_en       (pi_en),
    .pi_we       (pi_we),
    .pi_addr     (pi_addr),
    .pi_wdata    (pi_wdata),
    .pi_wmask    (pi_wmask),
    .pi_rdata    (pi_rdata),
    .ahb_req     (pi_req),
    .ahb_we      (pi_req_we),
    .ahb_addr    (pi_req_addr),
    .ahb_wdata   (pi_req_wdata),
    .ahb_wmask   (pi_req_wmask),
    .ahb_ack     (pi_ack),
    .ahb_rdata   (pi_ack_rdata),
    .init_done   (pi_init_done)
  );

  sram_1p_256x64 u_pi_state (
    .clk     (fab_clk),
    .en      (pi_en),
    .we      (pi_we),
    .addr    (pi_addr),
    .wr_data (pi_wdata),
    .wr_mask (pi_wmask),
    .rd_data (pi_rdata),
    .scan_en (scan_en)
  );

  ing_cell_port u_ing_cell_port (
    .clk        (fab_clk),
    .rst_n      (fab_rst_sync_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .beat_last  (beat_last),
    .fo_valid   (fo_valid),
    .fo_ready   (fo_ready),
    .fo_data    (fo_data),
    .fo_tag     (fo_tag),
    .fo_last    (fo_last)
  );

  // Egress: cell port and elastic stores
  logic        es_wr_en0;
  logic        es_wr_en1;
  logic        es_wr_en2;
  logic        es_wr_en3;
  logic [8:0]  es_wr_addr0;
  logic [8:0]  es_wr_addr1;
  logic [8:0]  es_wr_addr2;
  logic [8:0]  es_wr_addr3;
  logic [31:0] es_wr_data0;
  logic [31:0] es_wr_data1;
  logic [31:0] es_wr_data2;
  logic [31:0] es_wr_data3;
  logic [31:0] es_wr_mask0;
  logic [31:0] es_wr_mask1;
  logic [31:0] es_wr_mask2;
  logic [31:0] es_wr_mask3;
  logic        es_rd_en0;
  logic        es_rd_en1;
  logic        es_rd_en2;
  logic        es_rd_en3;
  logic [8:0]  es_rd_addr0;
  logic [8:0]  es_rd_addr1;
  logic [8:0]  es_rd_addr2;
  logic [8:0]  es_rd_addr3;
  logic [31:0] es_rd_data0;
  logic [31:0] es_rd_data1;
  logic [31:0] es_rd_data2;
  logic [31:0] es_rd_data3;
  logic [6:0]  wc_path;
  logic [3:0]  wc_count;
  logic [2:0]  wc_since;
  logic        take_valid;
  logic [6:0]  take_path;
  logic        take_stepped;
  logic [3:0]  side_next_en;
  logic [6:0]  side_next_path;
  logic        egr_discard_inc;

  egr_cell_port u_egr_cell_port (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .hold           (fab_hold),
    .scan_en        (scan_en),
    .fi_valid       (fi_valid),
    .fi_ready       (fi_ready),
    .fi_data        (fi_data),
    .fi_tag         (fi_tag),
    .fi_last        (fi_last),
    .es_wr_en0      (es_wr_en0),
    .es_wr_en1      (es_wr_en1),
    .es_wr_en2      (es_wr_en2),
    .es_wr_en3      (es_wr_en3),
    .es_wr_addr0    (es_wr_addr0),
    .es_wr_addr1    (es_wr_addr1),
    .es_wr_addr2    (es_wr_addr2),
    .es_wr_addr3    (es_wr_addr3),
    .es_wr_data0    (es_wr_data0),
    .es_wr_data1    (es_wr_data1),
    .es_wr_data2    (es_wr_data2),
    .es_wr_data3    (es_wr_data3),
    .es_wr_mask0    (es_wr_mask0),
    .es_wr_mask1    (es_wr_mask1),
    .es_wr_mask2    (es_wr_mask2),
    .es_wr_mask3    (es_wr_mask3),
    .wc_path        (wc_path),
    .wc_count       (wc_count),
    .wc_since       (wc_since),
    .take_valid     (take_valid),
    .take_path      (take_path),
    .take_stepped   (take_stepped),
    .side_next_en   (side_next_en),
    .side_next_path (side_next_path),
    .init_done      (cp_init_done),
    .all_init_done  (all_init_done),
    .discard_inc    (egr_discard_inc)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b1)) u_es0 (
    .wr_clk  (fab_clk),
    .wr_en   (es_wr_en0),
    .wr_addr (es_wr_addr0),
    .wr_data (es_wr_data0),
    .wr_mask (es_wr_mask0),
    .rd_clk  (fab_clk),
    .rd_en   (es_rd_en0),
    .rd_addr (es_rd_addr0),
    .rd_data (es_rd_data0),
    .scan_en (scan_en)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b1)) u_es1 (
    .wr_clk  (fab_clk),
    .wr_en   (es_wr_en1),
    .wr_addr (es_wr_addr1),
    .wr_data (es_wr_data1),
    .wr_mask (es_wr_mask1),
    .rd_clk  (fab_clk),
    .rd_en   (es_rd_en1),
    .rd_addr (es_rd_addr1),
    .rd_data (es_rd_data1),
    .scan_en (scan_en)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b1)) u_es2 (
    .wr_clk  (fab_clk),
    .wr_en   (es_wr_en2),
    .wr_addr (es_wr_addr2),
    .wr_data (es_wr_data2),
    .wr_mask (es_wr_mask2),
    .rd_clk  (fab_clk),
    .rd_en   (es_rd_en2),
    .rd_addr (es_rd_addr2),
    .rd_data (es_rd_data2),
    .scan_en (scan_en)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b1)) u_es3 (
    .wr_clk  (fab_clk),
    .wr_en   (es_wr_en3),
    .wr_addr (es_wr_addr3),
    .wr_data (es_wr_data3),
    .wr_mask (es_wr_mask3),
    .rd_clk  (fab_clk),
    .rd_en   (es_rd_en3),
    .rd_addr (es_rd_addr3),
    .rd_data (es_rd_data3),
    .scan_en (scan_en)
  );

  // Egress: generator, aligner lanes and generator state
  logic [1:0]   egr_rd_gray;
  logic [5:0]   egr_hdr_need;
  logic [1:0]   egr_fab_gray;
  logic         pg_en;
  logic         pg_we;
  logic [7:0]   pg_addr;
  logic [31:0]  pg_wdata;
  logic [31:0]  pg_wmask;
  logic [31:0]  pg_rdata;
  logic         pg_req;
  logic         pg_req_we;
  logic [7:0]   pg_req_addr;
  logic [31:0]  pg_req_wdata;
  logic [31:0]  pg_req_wmask;
  logic         pg_ack;
  logic [31:0]  pg_ack_rdata;
  logic         egr_underflow_inc;
  logic         egr_overflow_inc;
  logic         side_wait_inc;
  logic         pb_valid;
  logic [127:0] pb_data;
  logic [15:0]  pb_mask;
  logic [3:0]   pb_group;
  logic [2:0]   pb_index;
  logic         pb_block16;
  logic [7:0]   pb_h1;
  logic [7:0]   pb_h2;
  logic         pb_slot;
  logic         pb_last;
  logic         pb_skip;

  ptr_generator #(.ALIGN_LANES(ALIGN_LANES)) u_ptr_generator (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .hold           (fab_hold),
    .all_init_done  (all_init_done),
    .scan_en        (scan_en),
    .rd_gray        (egr_rd_gray),
    .hdr_need       (egr_hdr_need),
    .pg_en          (pg_en),
    .pg_we          (pg_we),
    .pg_addr        (pg_addr),
    .pg_wdata       (pg_wdata),
    .pg_wmask       (pg_wmask),
    .pg_rdata       (pg_rdata),
    .es_rd_en0      (es_rd_en0),
    .es_rd_en1      (es_rd_en1),
    .es_rd_en2      (es_rd_en2),
    .es_rd_en3      (es_rd_en3),
    .es_rd_addr0    (es_rd_addr0),
    .es_rd_addr1    (es_rd_addr1),
    .es_rd_addr2    (es_rd_addr2),
    .es_rd_addr3    (es_rd_addr3),
    .es_rd_data0    (es_rd_data0),
    .es_rd_data1    (es_rd_data1),
    .es_rd_data2    (es_rd_data2),
    .es_rd_data3    (es_rd_data3),
    .wc_path        (wc_path),
    .wc_count       (wc_count),
    .wc_since       (wc_since),
    .take_valid     (take_valid),
    .take_path      (take_path),
    .take_stepped   (take_stepped),
    .side_next_en   (side_next_en),
    .side_next_path (side_next_path),
    .ahb_req        (pg_req),
    .ahb_we         (pg_req_we),
    .ahb_addr       (pg_req_addr),
    .ahb_wdata      (pg_req_wdata),
    .ahb_wmask      (pg_req_wmask),
    .ahb_ack        (pg_ack),
    .ahb_rdata      (pg_ack_rdata),
    .init_done      (pg_init_done),
    .underflow_inc  (egr_underflow_inc),
    .overflow_inc   (egr_overflow_inc),
    .side_wait_inc  (side_wait_inc),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_mask        (pb_mask),
    .pb_group       (pb_group),
    .pb_index       (pb_index),
    .pb_block16     (pb_block16),
    .pb_h1          (pb_h1),
    .pb_h2          (pb_h2),
    .pb_slot        (pb_slot),
    .pb_last        (pb_last),
    .pb_skip        (pb_skip)
  );

  sram_1p_256x32 u_pg_state (
    .clk     (fab_clk),
    .en      (pg_en),
    .we      (pg_we),
    .addr    (pg_addr),
    .wr_data (pg_wdata),
    .wr_mask (pg_wmask),
    .rd_data (pg_rdata),
    .scan_en (scan_en)
  );

  // Egress: transposer, output row buffer and line reader
  logic        rbo_wr_en;
  logic [8:0]  rbo_wr_addr;
  logic [31:0] rbo_wr_data0;
  logic [31:0] rbo_wr_data1;
  logic        rbo_rd_en;
  logic [8:0]  rbo_rd_addr;
  logic [31:0] rbo_rd_data0;
  logic [31:0] rbo_rd_data1;

  egr_transposer u_egr_transposer (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .hold         (fab_hold),
    .scan_en      (scan_en),
    .pb_valid     (pb_valid),
    .pb_data      (pb_data),
    .pb_mask      (pb_mask),
    .pb_group     (pb_group),
    .pb_index     (pb_index),
    .pb_block16   (pb_block16),
    .pb_h1        (pb_h1),
    .pb_h2        (pb_h2),
    .pb_slot      (pb_slot),
    .pb_last      (pb_last),
    .pb_skip      (pb_skip),
    .rbo_wr_en    (rbo_wr_en),
    .rbo_wr_addr  (rbo_wr_addr),
    .rbo_wr_data0 (rbo_wr_data0),
    .rbo_wr_data1 (rbo_wr_data1),
    .fab_gray     (egr_fab_gray)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b0)) u_rbo0 (
    .wr_clk  (fab_clk),
    .wr_en   (rbo_wr_en),
    .wr_addr (rbo_wr_addr),
    .wr_data (rbo_wr_data0),
    .wr_mask ({32{1'b1}}),
    .rd_clk  (line_clk),
    .rd_en   (rbo_rd_en),
    .rd_addr (rbo_rd_addr),
    .rd_data (rbo_rd_data0),
    .scan_en (scan_en)
  );

  sram_2p_512x32 #(.SAME_CLOCK(1'b0)) u_rbo1 (
    .wr_clk  (fab_clk),
    .wr_en   (rbo_wr_en),
    .wr_addr (rbo_wr_addr),
    .wr_data (rbo_wr_data1),
    .wr_mask ({32{1'b1}}),
    .rd_clk  (line_clk),
    .rd_en   (rbo_rd_en),
    .rd_addr (rbo_rd_addr),
    .rd_data (rbo_rd_data1),
    .scan_en (scan_en)
  );

  egr_line_reader u_egr_line_reader (
    .clk          (line_clk),
    .rst_n        (line_rst_sync_n),
    .hold         (line_hold),
    .tbo_fp       (tbo_fp),
    .tbo_data0    (tbo_data0),
    .tbo_data1    (tbo_data1),
    .tbo_j0       (tbo_j0),
    .rbo_rd_en    (rbo_rd_en),
    .rbo_rd_addr  (rbo_rd_addr),
    .rbo_rd_data0 (rbo_rd_data0),
    .rbo_rd_data1 (rbo_rd_data1),
    .fab_gray     (egr_fab_gray),
    .rd_gray      (egr_rd_gray),
    .hdr_need     (egr_hdr_need)
  );

  // Configuration and status
  ahb_regs u_ahb_regs (
    .clk               (fab_clk),
    .rst_n             (fab_rst_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .pi_req            (pi_req),
    .pi_we             (pi_req_we),
    .pi_addr           (pi_req_addr),
    .pi_wdata          (pi_req_wdata),
    .pi_wmask          (pi_req_wmask),
    .pi_ack            (pi_ack),
    .pi_rdata          (pi_ack_rdata),
    .pg_req            (pg_req),
    .pg_we             (pg_req_we),
    .pg_addr           (pg_req_addr),
    .pg_wdata          (pg_req_wdata),
    .pg_wmask          (pg_req_wmask),
    .pg_ack            (pg_ack),
    .pg_rdata          (pg_ack_rdata),
    .init_done         (all_init_done),
    .ing_locked        (ing_locked),
    .ing_drop_add      (ing_drop_add),
    .egr_discard_inc   (egr_discard_inc),
    .egr_underflow_inc (egr_underflow_inc),
    .egr_overflow_inc  (egr_overflow_inc),
    .side_wait_inc     (side_wait_inc)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
