// Two-port 512x32 SRAM: port A writes, port B reads, with the read data captured
module sram_2p_512x32 #(
  parameter bit SAME_CLOCK = 1'b0
) (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        scan_en
);

  logic [31:0] macro_dout;
  logic [31:0] unused_a_dout;

  // Enables off during scan shift
  logic wr_men;
  logic rd_men;
  assign wr_men = wr_en & ~scan_en;
  assign rd_men = rd_en & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_men),
    .A_WEN       (wr_men),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_men),
    .B_WEN       (1'b0),
    .B_REN       (rd_men),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture register in front of the read pins
  always_ff @(posedge rd_clk) begin
    rd_data <= macro_dout;
  end

  // The macro has no conflict handling: a read of the word being written
  // returns undefined data, so the users must never let the two meet.
  if (SAME_CLOCK) begin : g_collision
    always_ff @(posedge rd_clk) begin
      if (!scan_en) begin
        assert (!(wr_en && rd_en && wr_addr == rd_addr))
          else $error("sram_2p_512x32: read and write of address %0d in one cycle", rd_addr);
      end
    end
  end

endmodule
