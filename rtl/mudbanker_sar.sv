// STS-1 segmentation and reassembly engine for two STS-48 Telecom Bus ports
module mudbanker_sar #(
  parameter int ALIGN_LANES = 2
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
