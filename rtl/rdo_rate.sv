// ============================================================================
// rdo_rate.sv    Bin count and lambda-weighted rate per candidate
// ============================================================================

module rdo_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Candidate record
  input  logic        rec_valid,
  input  logic        rec_eval,
  input  logic [3:0]  rec_eval_id,
  input  logic [3:0]  rec_index,
  input  logic        rec_kind,
  input  logic [2:0]  rec_sel,
  input  logic [16:0] rec_mvx,
  input  logic [16:0] rec_mvy,
  input  logic [16:0] rec_p0x,
  input  logic [16:0] rec_p0y,
  input  logic [16:0] rec_p1x,
  input  logic [16:0] rec_p1y,

  // CU context
  input  logic [2:0]  cu_max_merge,
  input  logic [15:0] cu_lambda,

  // Rate of an evaluated candidate
  output logic        rate_valid,
  output logic [3:0]  rate_eval_id,
  output logic [3:0]  rate_index,
  output logic [14:0] rate_value,
  output logic [6:0]  rate_bins,
  output logic        rate_kind,
  output logic [2:0]  rate_sel,
  output logic        rate_busy
);

  // ==========================================================================
  // Stage valid chain and clock
  // ==========================================================================

  logic [4:0] stage_valid;
  logic       pipe_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], rec_valid & rec_eval};
    end
  end

  assign rate_valid = stage_valid[4];
  assign rate_busy  = |stage_valid;

  rdo_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  ((rec_valid & rec_eval) | (|stage_valid[3:0])),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // ==========================================================================
  // Stage 1: motion vector differences
  // ==========================================================================

  // Both operands are multiples of 2^s, so the shift is exact
  function automatic logic [17:0] coded_difference(input logic [16:0] motion, input logic [16:0] predictor,
                                                   input logic [1:0] precision);
    logic [17:0] difference;
    logic [17:0] shifted;
    difference = {motion[16], motion} - {predictor[16], predictor};
    case (precision)
      2'd0:    shifted = difference;
      2'd1:    shifted = {difference[17], difference[17:1]};
      2'd2:    shifted = {{2{difference[17]}}, difference[17:2]};
      default: shifted = {{4{difference[17]}}, difference[17:4]};
    endcase
    return shifted;
  endfunction

  // One bin plus a truncated unary code with cMax = MAX_MERGE - 1
  function automatic logic [6:0] merge_bins(input logic [2:0] index, input logic [2:0] max_merge);
    logic [2:0] limit;
    logic [6:0] count;
    limit = max_merge - 3'd1;
    if (limit == 3'd0) begin
      count = 7'd1;
    end else if (index < limit) begin
      count = 7'd2 + 7'(index);
    end else begin
      count = 7'd1 + 7'(limit);
    end
    return count;
  endfunction

  logic [3:0]  s1_eval_id;
  logic [3:0]  s1_index;
  logic        s1_kind;
  logic [2:0]  s1_sel;
  logic [17:0] s1_d0x;
  logic [17:0] s1_d0y;
  logic [17:0] s1_d1x;
  logic [17:0] s1_d1y;
  logic [6:0]  s1_merge_bins;

  always_ff @(posedge pipe_clk) begin
    s1_eval_id    <= rec_eval_id;
    s1_index      <= rec_index;
    s1_kind       <= rec_kind;
    s1_sel        <= rec_sel;
    s1_d0x        <= coded_difference(rec_mvx, rec_p0x, rec_sel[1:0]);
    s1_d0y        <= coded_difference(rec_mvy, rec_p0y, rec_sel[1:0]);
    s1_d1x        <= coded_difference(rec_mvx, rec_p1x, rec_sel[1:0]);
    s1_d1y        <= coded_difference(rec_mvy, rec_p1y, rec_sel[1:0]);
    s1_merge_bins <= merge_bins(rec_sel, cu_max_merge);
  end

  // ==========================================================================
  // Stage 2: Exp-Golomb bins of each difference
  // ==========================================================================

  // b(0) = 1, else 3 + 2 floor(log2 |d|), with |d| at most 2^16
  function automatic logic [5:0] golomb_bins(input logic [17:0] difference);
    logic [16:0] magnitude;
    logic [4:0]  exponent;
    magnitude = difference[17] ? 17'(-difference) : difference[16:0];
    exponent  = '0;
    for (int i = 1; i < 17; i++) begin
      if (magnitude[i]) begin
        exponent = 5'(i);
      end
    end
    if (magnitude == 17'd0) begin
      return 6'd1;
    end
    return 6'd3 + {exponent, 1'b0};
  endfunction

  logic [3:0] s2_eval_id;
  logic [3:0] s2_index;
  logic       s2_kind;
  logic [2:0] s2_sel;
  logic [5:0] s2_b0x;
  logic [5:0] s2_b0y;
  logic [5:0] s2_b1x;
  logic [5:0] s2_b1y;
  logic       s2_zero0;
  logic       s2_zero1;
  logic [6:0] s2_merge_bins;

  always_ff @(posedge pipe_clk) begin
    s2_eval_id    <= s1_eval_id;
    s2_index      <= s1_index;
    s2_kind       <= s1_kind;
    s2_sel        <= s1_sel;
    s2_b0x        <= golomb_bins(s1_d0x);
    s2_b0y        <= golomb_bins(s1_d0y);
    s2_b1x        <= golomb_bins(s1_d1x);
    s2_b1y        <= golomb_bins(s1_d1y);
    s2_zero0      <= s1_d0x == 18'd0 && s1_d0y == 18'd0;
    s2_zero1      <= s1_d1x == 18'd0 && s1_d1y == 18'd0;
    s2_merge_bins <= s1_merge_bins;
  end

  // ==========================================================================
  // Stage 3: predictor choice
  // ==========================================================================

  // The AMVR flag is not sent for a zero difference, so at a coarse
  // precision that predictor is unusable. The ingest has already excluded
  // a candidate with no usable predictor.
  logic [1:0] s2_precision;
  logic [6:0] amvr_flag_bins0;
  logic [6:0] amvr_flag_bins1;
  logic [6:0] amvp_bins0;
  logic [6:0] amvp_bins1;
  logic       usable0;
  logic       use_first;

  assign s2_precision = s2_sel[1:0];

  always_comb begin
    case (s2_precision)
      2'd0: begin
        amvr_flag_bins0 = s2_zero0 ? 7'd0 : 7'd1;
        amvr_flag_bins1 = s2_zero1 ? 7'd0 : 7'd1;
      end
      2'd1: begin
        amvr_flag_bins0 = 7'd2;
        amvr_flag_bins1 = 7'd2;
      end
      default: begin
        amvr_flag_bins0 = 7'd3;
        amvr_flag_bins1 = 7'd3;
      end
    endcase
  end

  assign amvp_bins0 = 7'd2 + 7'(s2_b0x) + 7'(s2_b0y) + amvr_flag_bins0;
  assign amvp_bins1 = 7'd2 + 7'(s2_b1x) + 7'(s2_b1y) + amvr_flag_bins1;
  assign usable0    = s2_precision == 2'd0 || !s2_zero0;
  assign use_first  = usable0 && (amvp_bins0 <= amvp_bins1 || (s2_precision != 2'd0 && s2_zero1));

  logic [3:0] s3_eval_id;
  logic [3:0] s3_index;
  logic       s3_kind;
  logic [2:0] s3_sel;
  logic [6:0] s3_bins;

  always_ff @(posedge pipe_clk) begin
    s3_eval_id <= s2_eval_id;
    s3_index   <= s2_index;
    s3_kind    <= s2_kind;
    if (!s2_kind) begin
      s3_sel  <= s2_sel;
      s3_bins <= s2_merge_bins;
    end else if (use_first) begin
      s3_sel  <= {1'b0, s2_precision};
      s3_bins <= amvp_bins0;
    end else begin
      s3_sel  <= {1'b1, s2_precision};
      s3_bins <= amvp_bins1;
    end
  end

  // ==========================================================================
  // Stages 4 and 5: lambda x bins
  // ==========================================================================

  // The product is split into the low three and high four bits of the bin
  // count, and the two parts are added in the last stage.
  logic [3:0]  s4_eval_id;
  logic [3:0]  s4_index;
  logic        s4_kind;
  logic [2:0]  s4_sel;
  logic [6:0]  s4_bins;
  logic [18:0] s4_low_product;
  logic [22:0] s4_high_product;

  always_ff @(posedge pipe_clk) begin
    s4_eval_id      <= s3_eval_id;
    s4_index        <= s3_index;
    s4_kind         <= s3_kind;
    s4_sel          <= s3_sel;
    s4_bins         <= s3_bins;
    s4_low_product  <= cu_lambda * s3_bins[2:0];
    s4_high_product <= (cu_lambda * s3_bins[6:3]) << 3;
  end

  logic [22:0] product;

  assign product = 23'(s4_low_product) + s4_high_product;

  always_ff @(posedge pipe_clk) begin
    rate_eval_id <= s4_eval_id;
    rate_index   <= s4_index;
    rate_kind    <= s4_kind;
    rate_sel     <= s4_sel;
    rate_bins    <= s4_bins;
    rate_value   <= 15'(product >> 8);
  end

endmodule
