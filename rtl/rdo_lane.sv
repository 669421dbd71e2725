// ============================================================================
// rdo_lane.sv    One SATD lane: alignment, residual, Hadamard, sum
// ============================================================================

module rdo_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        batch_start,
  input  logic        active,
  input  logic [1:0]  align,
  input  logic [51:0] plane_word,
  input  logic [47:0] org_hadamard,
  output logic [19:0] satd,
  output logic        satd_valid
);

  // ==========================================================================
  // Read sequence and strobes (free clock)
  // ==========================================================================

  // In cycle c+1 the counter holds row and word of the read requested in cycle c
  logic       reading;
  logic [3:0] row;
  logic [2:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      row     <= '0;
      word    <= '0;
    end else if (batch_start) begin
      reading <= active;
      row     <= '0;
      word    <= '0;
    end else if (reading && word == 3'd4) begin
      reading <= (row != 4'd15);
      row     <= row + 4'd1;
      word    <= '0;
    end else if (reading) begin
      word    <= word + 3'd1;
    end
  end

  logic start_read;
  logic group_read;
  logic block_read;
  logic first_read;
  logic last_read;

  assign start_read = reading && row == 4'd0 && word == 3'd0;
  assign group_read = reading && word != 3'd0;
  assign block_read = group_read && row[1:0] == 2'd3;
  assign first_read = block_read && row[3:2] == 2'd0 && word == 3'd1;
  assign last_read  = reading && row == 4'd15 && word == 3'd4;

  // Delay lines to the datapath stages
  logic [1:0] start_line;
  logic [3:0] group_line;
  logic [5:0] block_line;
  logic [5:0] first_line;
  logic [2:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_line <= '0;
      group_line <= '0;
      block_line <= '0;
      first_line <= '0;
      tail       <= '0;
      satd_valid <= 1'b0;
    end else begin
      start_line <= {start_line[0], start_read};
      group_line <= {group_line[2:0], group_read};
      block_line <= {block_line[4:0], block_read};
      first_line <= {first_line[4:0], first_read};
      satd_valid <= (tail == 3'd1);
      if (last_read) begin
        tail <= 3'd6;
      end else if (tail != 3'd0) begin
        tail <= tail - 3'd1;
      end
    end
  end

  // Alignment of the batch, one-hot for the sample selection
  logic [1:0] align_hold;
  logic [3:0] align_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_hold   <= '0;
      align_select <= '0;
    end else begin
      if (batch_start) begin
        align_hold <= align;
      end
      if (start_line[1]) begin
        align_select <= 4'b0001 << align_hold;
      end
    end
  end

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  logic clock_enable;
  logic lane_clk;

  assign clock_enable = reading || tail != 3'd0;

  rdo_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // ==========================================================================
  // Prediction
  // ==========================================================================

  logic [51:0] plane_hold;

  always_ff @(posedge lane_clk) begin
    plane_hold <= plane_word;
  end

  // Rounding to 10 bits. The crossbar passes v >>> 3, and 8,200 is a multiple
  // of 8, so clip((v + 8200) >>> 4) equals clip(((v >>> 3) + 1025) >>> 1).
  logic signed [13:0] biased [4];
  logic [9:0]         pred_next [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      biased[q] = 14'(signed'(plane_hold[13*q +: 13])) + 14'sd1025;
      if (biased[q][13]) begin
        pred_next[q] = '0;
      end else if (biased[q][12:11] != 2'd0) begin
        pred_next[q] = '1;
      end else begin
        pred_next[q] = biased[q][10:1];
      end
    end
  end

  logic [9:0] pred [4];
  logic [9:0] pred_prev [4];

  always_ff @(posedge lane_clk) begin
    pred      <= pred_next;
    pred_prev <= pred;
  end

  // ==========================================================================
  // Alignment, residual and horizontal transform
  // ==========================================================================

  // Group g of a row is formed when word g+1 is in pred and word g in pred_prev
  logic [9:0]         window [8];
  logic [9:0]         pick [4];
  logic signed [12:0] aligned [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      window[q]     = pred_prev[q];
      window[q + 4] = pred[q];
    end
    for (int k = 0; k < 4; k++) begin
      pick[k] = '0;
      for (int a = 0; a < 4; a++) begin
        pick[k] |= window[a + k] & {10{align_select[a]}};
      end
      aligned[k] = signed'({3'b000, pick[k]});
    end
  end

  // The original's own transform comes from the crossbar
  logic signed [12:0] org_coef [4];
  logic [51:0]        row_hadamard;

  always_comb begin
    org_coef[0] = signed'({1'b0, org_hadamard[11:0]});
    for (int k = 1; k < 4; k++) begin
      org_coef[k] = 13'(signed'(org_hadamard[12*k +: 12]));
    end
  end

  always_ff @(posedge lane_clk) begin
    row_hadamard[12:0]  <= org_coef[0] - aligned[0] - aligned[1] - aligned[2] - aligned[3];
    row_hadamard[25:13] <= org_coef[1] - aligned[0] + aligned[1] - aligned[2] + aligned[3];
    row_hadamard[38:26] <= org_coef[2] - aligned[0] - aligned[1] + aligned[2] + aligned[3];
    row_hadamard[51:39] <= org_coef[3] - aligned[0] + aligned[1] + aligned[2] - aligned[3];
  end

  // ==========================================================================
  // Strip buffer and vertical transform
  // ==========================================================================

  // Every group shifts in, so rows 0 to 2 of the current group sit 12, 8 and
  // 4 groups back when row 3 arrives. The buffer has a clock gate of its own,
  // which replaces 624 load multiplexers.
  logic        strip_clk;
  logic [51:0] strip_rows [12];

  rdo_clock_gate u_strip_gate (
    .clk     (clk),
    .enable  (group_line[3]),
    .scan_en (scan_en),
    .gclk    (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    strip_rows[0] <= row_hadamard;
    for (int i = 1; i < 12; i++) begin
      strip_rows[i] <= strip_rows[i - 1];
    end
  end

  logic signed [14:0] row0 [4];
  logic signed [14:0] row1 [4];
  logic signed [14:0] row2 [4];
  logic signed [14:0] row3 [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row0[k] = 15'(signed'(strip_rows[11][13*k +: 13]));
      row1[k] = 15'(signed'(strip_rows[7][13*k +: 13]));
      row2[k] = 15'(signed'(strip_rows[3][13*k +: 13]));
      row3[k] = 15'(signed'(row_hadamard[13*k +: 13]));
    end
  end

  // Coefficient (m, k) of the block at index 4m+k
  logic signed [14:0] coef [16];

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 4; k++) begin
      coef[k]      <= row0[k] + row1[k] + row2[k] + row3[k];
      coef[4 + k]  <= row0[k] - row1[k] + row2[k] - row3[k];
      coef[8 + k]  <= row0[k] + row1[k] - row2[k] - row3[k];
      coef[12 + k] <= row0[k] - row1[k] - row2[k] + row3[k];
    end
  end

  // ==========================================================================
  // Absolute values and sum
  // ==========================================================================

  // |x| is taken as the inverted bits plus the sign, and the signs join the
  // sum as their own terms. Every sum fits 16 bits, since the SATD of a block
  // is at most 65,472.
  logic [15:0] magnitude [16];
  logic [15:0] sign [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      magnitude[i] = {2'b00, coef[i][13:0] ^ {14{coef[i][14]}}};
      sign[i]      = {15'd0, coef[i][14]};
    end
  end

  logic [15:0] partial [4];

  always_ff @(posedge lane_clk) begin
    for (int m = 0; m < 4; m++) begin
      partial[m] <= magnitude[4*m] + magnitude[4*m + 1] + magnitude[4*m + 2] + magnitude[4*m + 3]
                  + sign[4*m] + sign[4*m + 1] + sign[4*m + 2] + sign[4*m + 3];
    end
  end

  // Accumulation over the CU
  logic [19:0] satd_base;

  assign satd_base = first_line[5] ? 20'd0 : satd;

  always_ff @(posedge lane_clk) begin
    if (block_line[5]) begin
      satd <= satd_base + 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]) + 20'(partial[3]);
    end
  end

endmodule
