// Two-entry skid buffer in front of the ingress cell port
module ing_cell_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [31:0] beat_tag,
  input  logic        beat_last,

  output logic        fo_valid,
  input  logic        fo_ready,
  output logic [63:0] fo_data,
  output logic [31:0] fo_tag,
  output logic        fo_last
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [31:0] skid_tag;
  logic        skid_last;
  logic        take_input;
  logic        output_free;

  assign beat_ready  = ~skid_valid;
  assign take_input  = beat_valid & ~skid_valid;
  assign output_free = ~fo_valid | fo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      fo_valid   <= skid_valid | take_input;
      skid_valid <= 1'b0;
    end else if (take_input) begin
      skid_valid <= 1'b1;
    end
  end

  // fo_last is a control output, so it leaves reset known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_last <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        fo_last <= skid_last;
      end else if (take_input) begin
        fo_last <= beat_last;
      end
    end
  end

  // The tag loads with first beats only, so a second beat keeps its cell's tag
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        fo_data <= skid_data;
        if (!skid_last) begin
          fo_tag <= skid_tag;
        end
      end else if (take_input) begin
        fo_data <= beat_data;
        if (!beat_last) begin
          fo_tag <= beat_tag;
        end
      end
    end else if (take_input) begin
      skid_data <= beat_data;
      skid_tag  <= beat_tag;
      skid_last <= beat_last;
    end
  end

endmodule
