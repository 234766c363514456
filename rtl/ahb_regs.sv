// AHB-Lite slave with the status and count registers and the two state
// windows. Registers answer with no wait state, and read data always leaves a
// register. A window access is turned into a request to the interpreter or the
// generator, held until its acknowledge, while ahb_hreadyout stays low. An
// address phase taken while the synchronized reset still holds the slave waits
// in its data phase, and is carried out once the slave leaves reset.
module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        pi_req,
  output logic        pi_we,
  output logic [7:0]  pi_addr,
  output logic [63:0] pi_wdata,
  output logic [63:0] pi_wmask,
  input  logic        pi_ack,
  input  logic [63:0] pi_rdata,

  output logic        pg_req,
  output logic        pg_we,
  output logic [7:0]  pg_addr,
  output logic [31:0] pg_wdata,
  output logic [31:0] pg_wmask,
  input  logic        pg_ack,
  input  logic [31:0] pg_rdata,

  input  logic        init_done,
  input  logic        ing_locked,
  input  logic [6:0]  ing_drop_add,
  input  logic        egr_discard_inc,
  input  logic        egr_underflow_inc,
  input  logic        egr_overflow_inc,
  input  logic        side_wait_inc
);

  localparam logic [31:0] CHIP_ID = 32'h4D534152;

  // Register numbers, address bits 9:2 of the register page
  localparam logic [7:0] REG_ID        = 8'd0;
  localparam logic [7:0] REG_STATUS    = 8'd1;
  localparam logic [7:0] REG_DROP      = 8'd2;
  localparam logic [7:0] REG_DISCARD   = 8'd3;
  localparam logic [7:0] REG_UNDERFLOW = 8'd4;
  localparam logic [7:0] REG_OVERFLOW  = 8'd5;
  localparam logic [7:0] REG_SIDE_WAIT = 8'd6;

  assign ahb_hresp = 1'b0;

  // Address phase decode
  logic       access;
  logic       register_page;
  logic       pi_page;
  logic       pg_page;
  logic [7:0] window_path;
  logic       path_valid;
  logic       window_select;
  logic [3:0] byte_lanes;

  assign access        = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign register_page = ahb_haddr[11:10] == 2'b00;
  assign pi_page       = ahb_haddr[11:10] == 2'b01;
  assign pg_page       = ahb_haddr[11:10] == 2'b10;
  assign window_path   = pi_page ? {1'b0, ahb_haddr[9:3]} : ahb_haddr[9:2];
  assign path_valid    = window_path < 8'd96;
  assign window_select = (pi_page | pg_page) & path_valid;

  always_comb begin
    case (ahb_hsize)
      3'd0:    byte_lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1:    byte_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_lanes = 4'b1111;
    endcase
  end

  // Data phase. These registers and ahb_hreadyout have no reset, because an
  // AHB-Lite slave cannot refuse an address phase, and one can be taken in the
  // two cycles in which the synchronized reset still holds the rest of the
  // slave. A master in reset drives no transfer, so they hold none once the
  // clock has run in reset. A data phase is kept across a reset edge only in
  // the cycle after its address phase, so unknown power-up values also clear.
  logic        phase_new;
  logic        phase_old;
  logic        data_phase;
  logic        waiting;
  logic        taken_write;
  logic        taken_window;
  logic [11:2] taken_address;
  logic [3:0]  taken_lanes;

  assign data_phase = phase_new | (phase_old & rst_n);
  assign waiting    = data_phase & ~ahb_hreadyout;

  always_ff @(posedge clk) begin
    phase_new <= access;
    phase_old <= waiting;
    if (access) begin
      taken_write   <= ahb_hwrite;
      taken_window  <= window_select;
      taken_address <= ahb_haddr[11:2];
      taken_lanes   <= byte_lanes;
    end
  end

  // A register access taken in reset is answered in the first cycle out of it
  logic       register_release;
  logic       taken_register_page;
  logic [7:0] taken_number;

  assign register_release    = waiting & ~taken_window & rst_n;
  assign taken_register_page = taken_address[11:10] == 2'b00;
  assign taken_number        = taken_address[9:2];

  // Register write in the last data-phase cycle
  logic       write_phase;
  logic       write_status;
  logic       write_drop;
  logic       write_discard;
  logic       write_underflow;
  logic       write_overflow;
  logic       write_side_wait;

  assign write_phase     = data_phase & ahb_hreadyout & taken_write & taken_register_page;
  assign write_status    = write_phase && taken_number == REG_STATUS;
  assign write_drop      = write_phase && taken_number == REG_DROP;
  assign write_discard   = write_phase && taken_number == REG_DISCARD;
  assign write_underflow = write_phase && taken_number == REG_UNDERFLOW;
  assign write_overflow  = write_phase && taken_number == REG_OVERFLOW;
  assign write_side_wait = write_phase && taken_number == REG_SIDE_WAIT;

  // Counts saturate at 0xFFFF. A count that is written while an event arrives
  // restarts from that event, so no event is lost.
  function automatic logic [15:0] count_step(input logic [15:0] count,
                                             input logic [6:0]  amount,
                                             input logic        clear);
    logic [16:0] sum;
    sum = clear ? {10'd0, amount} : {1'b0, count} + {10'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0] drop_count;
  logic [15:0] discard_count;
  logic [15:0] underflow_count;
  logic [15:0] overflow_count;
  logic [15:0] side_wait_count;
  logic [15:0] drop_next;
  logic [15:0] discard_next;
  logic [15:0] underflow_next;
  logic [15:0] overflow_next;
  logic [15:0] side_wait_next;

  assign drop_next      = count_step(drop_count, ing_drop_add, write_drop);
  assign discard_next   = count_step(discard_count, {6'd0, egr_discard_inc}, write_discard);
  assign underflow_next = count_step(underflow_count, {6'd0, egr_underflow_inc}, write_underflow);
  assign overflow_next  = count_step(overflow_count, {6'd0, egr_overflow_inc}, write_overflow);
  assign side_wait_next = count_step(side_wait_count, {6'd0, side_wait_inc}, write_side_wait);

  // Sticky status bits 11:8, written 1 clears. An event in the same cycle wins.
  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [3:0] sticky_next;

  assign sticky_set  = {egr_overflow_inc, egr_underflow_inc, egr_discard_inc, ing_drop_add != 7'd0};
  assign sticky_next = (sticky & ~(write_status ? ahb_hwdata[11:8] : 4'd0)) | sticky_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count      <= 16'd0;
      discard_count   <= 16'd0;
      underflow_count <= 16'd0;
      overflow_count  <= 16'd0;
      side_wait_count <= 16'd0;
      sticky          <= 4'd0;
    end else begin
      drop_count      <= drop_next;
      discard_count   <= discard_next;
      underflow_count <= underflow_next;
      overflow_count  <= overflow_next;
      side_wait_count <= side_wait_next;
      sticky          <= sticky_next;
    end
  end

  // Register read. The values are taken after this cycle's updates, so a read
  // right behind a write sees the write.
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (register_page) begin
      case (ahb_haddr[9:2])
        REG_ID:        register_value = CHIP_ID;
        REG_STATUS:    register_value = {20'd0, sticky_next, 6'd0, ing_locked, init_done};
        REG_DROP:      register_value = {16'd0, drop_next};
        REG_DISCARD:   register_value = {16'd0, discard_next};
        REG_UNDERFLOW: register_value = {16'd0, underflow_next};
        REG_OVERFLOW:  register_value = {16'd0, overflow_next};
        REG_SIDE_WAIT: register_value = {16'd0, side_wait_next};
        default:       register_value = 32'd0;
      endcase
    end
  end

  // A read taken in reset decodes its held address on its own and takes the
  // registers as they stand, so that it adds no logic to the paths above
  logic [31:0] release_value;

  always_comb begin
    release_value = 32'd0;
    if (taken_register_page) begin
      case (taken_number)
        REG_ID:        release_value = CHIP_ID;
        REG_STATUS:    release_value = {20'd0, sticky, 6'd0, ing_locked, init_done};
        REG_DROP:      release_value = {16'd0, drop_count};
        REG_DISCARD:   release_value = {16'd0, discard_count};
        REG_UNDERFLOW: release_value = {16'd0, underflow_count};
        REG_OVERFLOW:  release_value = {16'd0, overflow_count};
        REG_SIDE_WAIT: release_value = {16'd0, side_wait_count};
        default:       release_value = 32'd0;
      endcase
    end
  end

  // Window access
  logic        window_pending;
  logic        window_pi;
  logic        window_high;
  logic [7:0]  window_addr;
  logic        window_done;
  logic [31:0] window_rdata;
  logic [31:0] window_wdata;

  assign window_pending = waiting & taken_window;
  assign window_pi      = taken_address[11:10] == 2'b01;
  assign window_high    = taken_address[2];
  assign window_addr    = window_pi ? {1'b0, taken_address[9:3]} : taken_address[9:2];
  assign window_done    = (pi_req & pi_ack) | (pg_req & pg_ack);
  assign window_rdata   = window_pi ? (window_high ? pi_rdata[63:32] : pi_rdata[31:0]) : pg_rdata;

  // Requests start after the first data-phase cycle and wait for the end of
  // initialization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_req <= 1'b0;
      pg_req <= 1'b0;
    end else begin
      if (window_done) begin
        pi_req <= 1'b0;
        pg_req <= 1'b0;
      end else if (window_pending && !phase_new && init_done && !pi_req && !pg_req) begin
        pi_req <= window_pi;
        pg_req <= ~window_pi;
      end
    end
  end

  // Byte j of a word is bits 8j+7 to 8j
  function automatic logic [31:0] byte_mask(input logic [3:0] lanes);
    return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
  endfunction

  // Write data is valid in the first data-phase cycle
  always_ff @(posedge clk) begin
    if (phase_new && taken_window) begin
      window_wdata <= ahb_hwdata;
    end
  end

  assign pi_we    = taken_write;
  assign pi_addr  = window_addr;
  assign pi_wdata = {window_wdata, window_wdata};
  assign pi_wmask = window_high ? {byte_mask(taken_lanes), 32'd0} : {32'd0, byte_mask(taken_lanes)};
  assign pg_we    = taken_write;
  assign pg_addr  = window_addr;
  assign pg_wdata = window_wdata;
  assign pg_wmask = byte_mask(taken_lanes);

  // Response. A window access waits for its answer, and any access taken in
  // reset waits until the slave is out of it.
  logic wait_next;

  assign wait_next = (access & (window_select | ~rst_n)) | (waiting & ~register_release & ~window_done);

  always_ff @(posedge clk) begin
    ahb_hreadyout <= ~wait_next;
  end

  // Read data. A window access also loads register_value at its address
  // phase, which its answer replaces.
  logic        answer_held;
  logic [31:0] held_value;

  assign answer_held = window_done | register_release;
  assign held_value  = window_done ? (taken_write ? 32'd0 : window_rdata) : release_value;

  always_ff @(posedge clk) begin
    if (answer_held) begin
      ahb_hrdata <= held_value;
    end else if (access) begin
      ahb_hrdata <= register_value;
    end
  end

endmodule
