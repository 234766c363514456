// Status and count clears of ahb_regs against events in the cycles around them
`timescale 1ns/1ps

module ahb_regs_tb;

  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_UNDERFLOW = 12'h010;
  localparam int          FIRST_BIT      = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        pi_req;
  logic        pi_we;
  logic [7:0]  pi_addr;
  logic [63:0] pi_wdata;
  logic [63:0] pi_wmask;
  logic        pg_req;
  logic        pg_we;
  logic [7:0]  pg_addr;
  logic [31:0] pg_wdata;
  logic [31:0] pg_wmask;
  logic [6:0]  ing_drop_add = '0;
  logic        egr_discard_inc = 1'b0;
  logic        egr_underflow_inc = 1'b0;
  logic        egr_overflow_inc = 1'b0;

  ahb_regs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .pi_req            (pi_req),
    .pi_we             (pi_we),
    .pi_addr           (pi_addr),
    .pi_wdata          (pi_wdata),
    .pi_wmask          (pi_wmask),
    .pi_ack            (1'b0),
    .pi_rdata          (64'd0),
    .pg_req            (pg_req),
    .pg_we             (pg_we),
    .pg_addr           (pg_addr),
    .pg_wdata          (pg_wdata),
    .pg_wmask          (pg_wmask),
    .pg_ack            (1'b0),
    .pg_rdata          (32'd0),
    .init_done         (1'b1),
    .ing_locked        (1'b0),
    .ing_drop_add      (ing_drop_add),
    .egr_discard_inc   (egr_discard_inc),
    .egr_underflow_inc (egr_underflow_inc),
    .egr_overflow_inc  (egr_overflow_inc),
    .side_wait_inc     (1'b0)
  );

  always #4.1665 clk = ~clk;

  // Sticky bits of the revision under test, and the bits each event sets
  int          sticky_bits;
  logic [31:0] sticky_mask;
  int          checks = 0;
  int          failures = 0;

  function automatic logic [31:0] event_bits(input int source);
    logic [31:0] bits;
    bits = 32'd1 << (FIRST_BIT + source);
    if (source == 2 && sticky_bits > 4) begin
      bits |= 32'd1 << 12;
    end
    return bits;
  endfunction

  // Bit 12 (EGR_REFILL) follows an underflow, the event of bit 10
  function automatic int source_of(input int bit_number);
    return bit_number == 12 ? 2 : bit_number - FIRST_BIT;
  endfunction

  // Inputs change 1 ns after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic drive_event(input int source, input logic level);
    case (source)
      0: ing_drop_add = level ? 7'd3 : 7'd0;
      1: egr_discard_inc = level;
      2: egr_underflow_inc = level;
      3: egr_overflow_inc = level;
      default: ;
    endcase
  endtask

  task automatic pulse_event(input int source);
    drive_event(source, 1'b1);
    next_cycle();
    drive_event(source, 1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic address_phase(input logic [11:0] address, input logic write);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // A write whose data phase is the cycle given by offset 0. The event of
  // source is asserted in the cycle at event_offset from it, or never when
  // event_offset is out of -1 to 1.
  task automatic write_with_event(input logic [11:0] address, input logic [31:0] data,
                                  input int source, input int event_offset);
    address_phase(address, 1'b1);
    if (event_offset == -1) drive_event(source, 1'b1);
    next_cycle();
    drive_event(source, 1'b0);

    bus_idle();
    ahb_hwdata = data;
    if (event_offset == 0) drive_event(source, 1'b1);
    next_cycle();
    drive_event(source, 1'b0);

    ahb_hwdata = '0;
    if (event_offset == 1) drive_event(source, 1'b1);
    next_cycle();
    drive_event(source, 1'b0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    address_phase(address, 1'b0);
    next_cycle();
    bus_idle();
    if (!ahb_hreadyout) begin
      $display("CHECK FAILED: read of 0x%03h waited", address);
      failures++;
    end
    value = ahb_hrdata;
    next_cycle();
  endtask

  task automatic expect_value(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("CHECK FAILED: %s read 0x%08h, expected 0x%08h", name, got, want);
      failures++;
    end
  endtask

  task automatic clear_status();
    logic [31:0] value;
    write_with_event(ADDR_STATUS, sticky_mask, 0, 99);
    idle(1);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS after a full clear", value & sticky_mask, 32'd0);
  endtask

  task automatic set_all_status();
    for (int source = 0; source < 4; source++) begin
      pulse_event(source);
    end
  endtask

  // STATUS write of 1 to one bit against that bit's event
  task automatic status_case(input int bit_number, input int event_offset);
    logic [31:0] value;
    logic [31:0] bit_mask;
    logic [31:0] want;
    string       name;
    int          source;

    source   = source_of(bit_number);
    bit_mask = 32'd1 << bit_number;
    clear_status();
    set_all_status();
    idle(2);

    write_with_event(ADDR_STATUS, bit_mask, source, event_offset);
    idle(2);
    read_register(ADDR_STATUS, value);

    want = sticky_mask & ~bit_mask;
    if (event_offset == 0 || event_offset == 1) begin
      want |= event_bits(source);
    end
    case (event_offset)
      -1:      name = $sformatf("STATUS bit %0d, event then clear", bit_number);
      0:       name = $sformatf("STATUS bit %0d, event and clear together", bit_number);
      1:       name = $sformatf("STATUS bit %0d, clear then event", bit_number);
      default: name = $sformatf("STATUS bit %0d, clear alone", bit_number);
    endcase
    expect_value(name, value & sticky_mask, want);
  endtask

  // Write of EGR_UNDERFLOW_COUNT against an underflow
  task automatic count_case(input int event_offset);
    logic [31:0] value;
    logic [31:0] want;
    string       name;

    write_with_event(ADDR_UNDERFLOW, 32'd0, 2, 99);
    repeat (5) pulse_event(2);
    idle(1);
    read_register(ADDR_UNDERFLOW, value);
    expect_value("EGR_UNDERFLOW_COUNT after five underflows", value, 32'd5);

    write_with_event(ADDR_UNDERFLOW, 32'hFFFF_FFFF, 2, event_offset);
    idle(2);
    read_register(ADDR_UNDERFLOW, value);

    case (event_offset)
      -1: begin
        want = 32'd0;
        name = "EGR_UNDERFLOW_COUNT, underflow then clear";
      end
      0: begin
        want = 32'd1;
        name = "EGR_UNDERFLOW_COUNT, underflow and clear together";
      end
      1: begin
        want = 32'd1;
        name = "EGR_UNDERFLOW_COUNT, clear then underflow";
      end
      default: begin
        want = 32'd0;
        name = "EGR_UNDERFLOW_COUNT, clear alone";
      end
    endcase
    expect_value(name, value, want);
  endtask

  initial begin
    if (!$value$plusargs("sticky_bits=%d", sticky_bits)) begin
      sticky_bits = 4;
    end
    sticky_mask = ((32'd1 << sticky_bits) - 1) << FIRST_BIT;
    $display("sticky bits %0d to %0d", FIRST_BIT, FIRST_BIT + sticky_bits - 1);

    idle(3);
    rst_n = 1'b1;
    idle(3);

    for (int bit_number = FIRST_BIT; bit_number < FIRST_BIT + sticky_bits; bit_number++) begin
      for (int event_offset = -1; event_offset <= 2; event_offset++) begin
        status_case(bit_number, event_offset);
      end
    end

    for (int event_offset = -1; event_offset <= 2; event_offset++) begin
      count_case(event_offset);
    end

    $display("%0d checks, %0d failed", checks, failures);
    if (failures != 0 || checks == 0) begin
      $display("UNIT FAIL");
      $fatal(1, "ahb_regs unit bench failed");
    end
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
