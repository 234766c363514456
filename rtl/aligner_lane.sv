// An aligner lane turns a window of stored bytes into one output path block.
// Its control half runs in the cycle the side bytes arrive. It drops the
// ingress voids, which form one run of one or two bytes, reports the stored
// positions used and the output byte that holds J1, and keeps the byte
// selects. One cycle later the data half applies them to the window and
// places the bytes around the egress voids of block 16.
module aligner_lane (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         control_load,
  input  logic [1:0]   start,
  input  logic [23:0]  void_flags,
  input  logic [23:0]  j1_flags,
  input  logic [1:0]   egress_voids,
  output logic [4:0]   used,
  output logic         j1_found,
  output logic [3:0]   j1_byte,

  input  logic         data_load,
  input  logic [191:0] window,
  output logic [127:0] out_data,
  output logic [15:0]  out_void
);

  // Flags from the read position on
  logic [20:0] void_seen;
  logic [20:0] j1_seen;

  always_comb begin
    for (int t = 0; t < 21; t++) begin
      void_seen[t] = void_flags[t + int'(start)];
      j1_seen[t]   = j1_flags[t + int'(start)];
    end
  end

  // Void run and skip per data byte
  logic [15:0]     void_before;
  logic            run_of_two;
  logic [1:0]      run_length;
  logic [15:0][1:0] skip;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int d = 0; d < 16; d++) begin
      seen           = seen | void_seen[d];
      void_before[d] = seen;
    end
  end

  always_comb begin
    run_of_two = 1'b0;
    for (int t = 0; t < 20; t++) begin
      run_of_two = run_of_two | (void_seen[t] & void_seen[t + 1]);
    end
  end

  assign run_length = run_of_two ? 2'd2 : 2'd1;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      skip[d] = void_before[d] ? run_length : 2'd0;
    end
  end

  // Positions used
  logic [4:0] needed;
  logic [3:0] last_index;

  assign needed     = 5'd16 - {3'd0, egress_voids};
  assign last_index = 4'd15 - {2'd0, egress_voids};
  assign used       = needed + {3'd0, skip[last_index]};

  // J1 among the data bytes taken
  logic [15:0] j1_data;
  logic [3:0]  j1_index;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      j1_data[d] = j1_seen[d + int'(skip[d])] & (5'(d) < needed);
    end
  end

  always_comb begin
    j1_index = 4'd0;
    for (int d = 15; d >= 0; d--) begin
      if (j1_data[d]) begin
        j1_index = 4'(d);
      end
    end
  end

  assign j1_found = |j1_data;
  assign j1_byte  = (j1_index >= 4'd5) ? j1_index + {2'd0, egress_voids} : j1_index;

  // Selects for the data half
  logic [1:0]       start_held;
  logic [15:0][1:0] skip_held;
  logic [1:0]       egress_held;

  always_ff @(posedge clk) begin
    if (control_load) begin
      start_held  <= start;
      skip_held   <= skip;
      egress_held <= egress_voids;
    end
  end

  // Data half
  logic [23:0][7:0] window_byte;
  logic [20:0][7:0] seen_byte;
  logic [15:0][7:0] data_byte;
  logic [127:0]     aligned_data;
  logic [15:0]      aligned_void;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      window_byte[b] = window[191 - 8 * b -: 8];
    end
    for (int t = 0; t < 21; t++) begin
      seen_byte[t] = window_byte[t + int'(start_held)];
    end
    for (int d = 0; d < 16; d++) begin
      data_byte[d] = seen_byte[d + int'(skip_held[d])];
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (j >= 5 + int'(egress_held)) begin
        aligned_data[127 - 8 * j -: 8] = data_byte[j - int'(egress_held)];
      end else begin
        aligned_data[127 - 8 * j -: 8] = data_byte[j];
      end
      aligned_void[j] = (j >= 5) && (j < 5 + int'(egress_held));
    end
  end

  // Output register
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= aligned_data;
    out_void <= aligned_void;
  end

endmodule
