`timescale 1ns/1ps
// Scan shift through every chain of the netlist
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORTED_ERRORS = 4;

  // Chain lengths from the chain report
  int length [CHAINS];
  int longest;

  // Both clocks at 40 ns in phase, so that the lockup latch of chain 0 adds
  // no cycle: it opens while line_clk is low and the fabric flop behind it
  // takes the line flop's previous value at the common rising edge.
  logic fab_clk = 1'b0;
  logic line_clk = 1'b0;

  always #20 fab_clk = ~fab_clk;
  always #20 line_clk = ~line_clk;

  // Design under test
  logic        line_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic [31:0] tbi_data0 = '0;
  logic [31:0] tbi_data1 = '0;
  logic        tbi_j0 = 1'b0;
  wire  [31:0] tbo_data0;
  wire  [31:0] tbo_data1;
  wire         tbo_j0;
  logic        tbo_fp = 1'b0;
  wire         fo_valid;
  logic        fo_ready = 1'b0;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // Pattern of one chain: a walking one, a walking zero, then pseudo-random bits
  function automatic logic pattern(int chain, int cycle, int segment);
    int position;
    int unsigned state;
    position = cycle % segment;
    case (cycle / segment)
      0: return position == 5 + 3 * chain;
      1: return position != 5 + 3 * chain;
      default: begin
        state = 32'h9E3779B9 * (cycle + 1) ^ 32'h85EBCA6B * (chain + 1);
        state ^= state >> 15;
        state *= 32'h2C1B3C6D;
        state ^= state >> 12;
        return state[7];
      end
    endcase
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  int segment;
  int cycles;
  logic expected;
  bit failed;

  initial begin
    failed = 1'b0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end
    segment = longest + MARGIN;
    cycles = 3 * segment + longest;

    // Shift: sample and drive at the falling edge, away from the common rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge fab_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain], segment);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED_ERRORS)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle, segment);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %4d  bits checked %4d  errors %4d", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 3 * segment) failed = 1'b1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end
endmodule
