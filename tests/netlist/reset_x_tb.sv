`timescale 1ns/1ps
// Control outputs of the netlist after a reset from an unknown start
module reset_x_tb;
  localparam int RESET_CYCLES = 8;
  localparam int LINE_CYCLES = 600;
  localparam int REPORTED_ERRORS = 8;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;

  // Clocks at their functional periods
  logic fab_clk = 1'b0;
  logic line_clk = 1'b0;

  always #4.1665 fab_clk = ~fab_clk;

  initial begin
    #3.1;
    forever #6.43 line_clk = ~line_clk;
  end

  // Design under test
  logic        line_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [31:0] tbi_data0 = '0;
  logic [31:0] tbi_data1 = '0;
  logic        tbi_j0 = 1'b0;
  wire  [31:0] tbo_data0;
  wire  [31:0] tbo_data1;
  wire         tbo_j0;
  logic        tbo_fp = 1'b0;
  wire         fo_valid;
  logic        fo_ready = 1'b1;
  wire  [63:0] fo_data;
  wire  [31:0] fo_tag;
  wire         fo_last;
  logic        fi_valid = 1'b0;
  wire         fi_ready;
  logic [63:0] fi_data = '0;
  logic [31:0] fi_tag = '0;
  logic        fi_last = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  mudbanker_sar dut (
    .line_clk      (line_clk),
    .line_rst_n    (line_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .tbi_data0     (tbi_data0),
    .tbi_data1     (tbi_data1),
    .tbi_j0        (tbi_j0),
    .tbo_data0     (tbo_data0),
    .tbo_data1     (tbo_data1),
    .tbo_j0        (tbo_j0),
    .tbo_fp        (tbo_fp),
    .fo_valid      (fo_valid),
    .fo_ready      (fo_ready),
    .fo_data       (fo_data),
    .fo_tag        (fo_tag),
    .fo_last       (fo_last),
    .fi_valid      (fi_valid),
    .fi_ready      (fi_ready),
    .fi_data       (fi_data),
    .fi_tag        (fi_tag),
    .fi_last       (fi_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs, sampled in the middle of their own clock's cycle
  bit checking = 1'b0;
  int errors = 0;
  int unknown [string];
  realtime last_unknown [string];
  int fab_samples = 0;
  int line_samples = 0;

  task automatic report(string name, logic value);
    if (!unknown.exists(name)) unknown[name] = 0;
    if ($isunknown(value)) begin
      if (errors < REPORTED_ERRORS) $display("%0.1f ns: %s is %b", $realtime, name, value);
      errors++;
      unknown[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  always @(negedge fab_clk) begin
    if (checking) begin
      report("fo_valid", fo_valid);
      report("fo_last", fo_last);
      report("fi_ready", fi_ready);
      report("ahb_hreadyout", ahb_hreadyout);
      report("ahb_hresp", ahb_hresp);
      fab_samples++;
    end
  end

  always @(negedge line_clk) begin
    if (checking) begin
      report("tbo_j0", tbo_j0);
      line_samples++;
    end
  end

  // One AHB read, driven at the falling edge
  task automatic ahb_read(logic [11:0] address);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge fab_clk);
    $display("%0.1f ns: read %h gives %h", $realtime, address, ahb_hrdata);
  endtask

  // Reset, released at each clock's falling edge
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge line_clk);
        line_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
  end

  // Egress frame pulse and ingress frame start, once each
  initial begin
    wait (checking);
    repeat (20) @(negedge line_clk);
    tbo_fp = 1'b1;
    tbi_j0 = 1'b1;
    @(negedge line_clk);
    tbo_fp = 1'b0;
    tbi_j0 = 1'b0;
  end

  // Register reads before and after the state SRAMs are initialized
  initial begin
    wait (checking);
    repeat (10) @(negedge fab_clk);
    ahb_read(REG_ID);
    repeat (400) @(negedge fab_clk);
    ahb_read(REG_STATUS);
  end

  initial begin
    wait (checking);
    repeat (LINE_CYCLES) @(negedge line_clk);
    #1;
    $display("samples: %0d fab_clk, %0d line_clk", fab_samples, line_samples);
    foreach (unknown[name]) begin
      if (unknown[name] == 0) $display("%s never unknown", name);
      else $display("%s unknown in %0d samples, last at %0.1f ns", name, unknown[name], last_unknown[name]);
    end
    $display("data outputs unknown at the end: fo_data %0d, fo_tag %0d, tbo_data0 %0d, tbo_data1 %0d, ahb_hrdata %0d bits",
             count_unknown(fo_data), count_unknown(fo_tag), count_unknown(tbo_data0),
             count_unknown(tbo_data1), count_unknown(ahb_hrdata));
    if (errors == 0 && fab_samples > 0 && line_samples > 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

  function automatic int count_unknown(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) if ($isunknown(value[i])) count++;
    return count;
  endfunction
endmodule
