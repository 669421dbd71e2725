// ============================================================================
// rdo_cand_ingest.sv    Candidate parse, AMVR rounding, offset and bank
// ============================================================================

module rdo_cand_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Candidate stream
  input  logic        s_cand_tvalid,
  output logic        s_cand_tready,
  input  logic [63:0] s_cand_tdata,
  input  logic        s_cand_tlast,

  // Configuration snapshot
  input  logic        cfg_valid,
  input  logic        cfg_merge_en,
  input  logic [3:0]  cfg_amvr_en,
  input  logic [2:0]  cfg_max_merge,
  input  logic [15:0] cfg_lambda,

  // CU context
  input  logic        cu_close,
  output logic [7:0]  cu_tag,
  output logic        cu_framing,
  output logic [2:0]  cu_max_merge,
  output logic [15:0] cu_lambda,

  // Candidate record
  output logic        rec_valid,
  output logic        rec_end,
  output logic        rec_eval,
  output logic        rec_skip,
  output logic [3:0]  rec_index,
  output logic        rec_kind,
  output logic [2:0]  rec_sel,
  output logic [4:0]  rec_bank,
  output logic [18:0] rec_bank_hot,
  output logic [4:0]  rec_ox,
  output logic [4:0]  rec_oy,
  output logic [16:0] rec_mvx,
  output logic [16:0] rec_mvy,
  output logic [16:0] rec_p0x,
  output logic [16:0] rec_p0y,
  output logic [16:0] rec_p1x,
  output logic [16:0] rec_p1y
);

  // ==========================================================================
  // Port register and skid register
  // ==========================================================================

  // Ready is registered, so one beat can arrive after the parser stops. It
  // waits in the skid register, and ready stays low while that is full.
  logic        ready;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  // The configuration travels with each beat, so a header that waits in the
  // skid or port register still uses the snapshot of the cycle it was
  // accepted in.
  logic [23:0] accept_cfg;
  logic [23:0] port_cfg;
  logic [23:0] skid_cfg;

  logic        accept;
  logic        take;
  logic        hold;
  logic        skid_valid_next;

  // Ready is low from the second edge of a core reset, one edge before the
  // registers below take the reset. The gate uses its own copy of the
  // synchronized reset, because the copy that clears the core has too large
  // a load for the output budget.
  assign s_cand_tready = ready & port_rst_n;

  assign accept          = s_cand_tvalid & ready;
  assign accept_cfg      = {cfg_lambda, cfg_max_merge, cfg_amvr_en, cfg_merge_en};
  assign hold            = port_valid & !take;
  assign skid_valid_next = hold & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= cfg_valid & !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (!hold) begin
        port_valid <= skid_valid | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold & accept) begin
      skid_data <= s_cand_tdata;
      skid_last <= s_cand_tlast;
      skid_cfg  <= accept_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold & skid_valid) begin
      port_data <= skid_data;
      port_last <= skid_last;
      port_cfg  <= skid_cfg;
    end else if (!hold & accept) begin
      port_data <= s_cand_tdata;
      port_last <= s_cand_tlast;
      port_cfg  <= accept_cfg;
    end
  end

  // ==========================================================================
  // Transfer framing
  // ==========================================================================

  typedef enum logic [1:0] {
    HEADER,
    PREDICTOR,
    CANDIDATE,
    DROP
  } parse_state_t;

  parse_state_t state;
  logic         cu_busy;
  logic [3:0]   count;

  logic header_take;
  logic predictor_take;
  logic candidate_take;
  logic list_full;
  logic list_end;
  logic framing_error;

  // A header waits until the scheduler has handed over the previous CU
  assign take           = port_valid & (state != HEADER | !cu_busy);
  assign header_take    = take & (state == HEADER);
  assign predictor_take = take & (state == PREDICTOR);
  assign candidate_take = take & (state == CANDIDATE);
  assign list_full      = count == 4'd15;

  assign list_end      = (header_take | predictor_take | candidate_take) & (port_last | (candidate_take & list_full));
  assign framing_error = ((header_take | predictor_take) & port_last) | (candidate_take & list_full & !port_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= HEADER;
      cu_busy <= 1'b0;
      count   <= '0;
    end else begin
      if (header_take) begin
        cu_busy <= 1'b1;
      end else if (cu_close) begin
        cu_busy <= 1'b0;
      end

      if (candidate_take) begin
        count <= count + 4'd1;
      end else if (header_take) begin
        count <= '0;
      end

      case (state)
        HEADER: begin
          if (header_take & !port_last) begin
            state <= PREDICTOR;
          end
        end
        PREDICTOR: begin
          if (predictor_take) begin
            state <= port_last ? HEADER : CANDIDATE;
          end
        end
        CANDIDATE: begin
          if (candidate_take & port_last) begin
            state <= HEADER;
          end else if (candidate_take & list_full) begin
            state <= DROP;
          end
        end
        default: begin
          if (take & port_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_framing <= 1'b0;
    end else if (header_take) begin
      cu_framing <= port_last;
    end else if (framing_error) begin
      cu_framing <= 1'b1;
    end
  end

  // ==========================================================================
  // CU context
  // ==========================================================================

  // The configuration is copied with the header, so a CU never mixes two
  // snapshots.
  logic [4:0]  window_x;
  logic [4:0]  window_y;
  logic [16:0] left_bound;
  logic [16:0] right_bound;
  logic [16:0] top_bound;
  logic [16:0] bottom_bound;
  logic        cu_merge_en;
  logic [3:0]  cu_amvr_en;
  logic [15:0] pred_0x;
  logic [15:0] pred_0y;
  logic [15:0] pred_1x;
  logic [15:0] pred_1y;

  always_ff @(posedge clk) begin
    if (header_take) begin
      cu_tag       <= port_data[7:0];
      window_x     <= port_data[12:8];
      window_y     <= port_data[28:24];
      left_bound   <= {port_data[23], port_data[23:8]};
      right_bound  <= {port_data[23], port_data[23:8]} + 17'd16;
      top_bound    <= {port_data[39], port_data[39:24]};
      bottom_bound <= {port_data[39], port_data[39:24]} + 17'd16;
      cu_merge_en  <= port_cfg[0];
      cu_amvr_en   <= port_cfg[4:1];
      cu_max_merge <= port_cfg[7:5];
      cu_lambda    <= port_cfg[23:8];
    end
  end

  always_ff @(posedge clk) begin
    if (predictor_take) begin
      pred_0x <= port_data[15:0];
      pred_0y <= port_data[31:16];
      pred_1x <= port_data[47:32];
      pred_1y <= port_data[63:48];
    end
  end

  // ==========================================================================
  // Rounding, offset and phase
  // ==========================================================================

  // VVC's rounding of motion vectors (H.266 clause 8.5.2.14): add 2^(s-1) - 1,
  // and one more for a negative value, then clear the low s bits, so that a
  // half-way value rounds toward zero.
  function automatic logic [16:0] amvr_round(input logic [15:0] value, input logic [1:0] precision);
    logic [16:0] wide;
    logic [16:0] bias;
    logic [16:0] low;
    logic [16:0] sum;
    wide = {value[15], value};
    case (precision)
      2'd1:    bias = 17'd0;
      2'd2:    bias = 17'd1;
      default: bias = 17'd7;
    endcase
    case (precision)
      2'd1:    low = 17'h00001;
      2'd2:    low = 17'h00003;
      default: low = 17'h0000F;
    endcase
    sum = wide + bias + {16'd0, value[15]};
    if (precision == 2'd0) begin
      return wide;
    end
    return sum & ~low;
  endfunction

  logic [15:0] cand_mvx;
  logic [15:0] cand_mvy;
  logic        cand_kind;
  logic [2:0]  cand_sel;
  logic        cand_hpel;
  logic [1:0]  precision;

  assign cand_mvx  = port_data[15:0];
  assign cand_mvy  = port_data[31:16];
  assign cand_kind = port_data[32];
  assign cand_sel  = port_data[35:33];
  assign cand_hpel = port_data[36];
  assign precision = cand_kind ? cand_sel[1:0] : 2'd0;

  logic [16:0] mvx;
  logic [16:0] mvy;
  logic [16:0] p0x;
  logic [16:0] p0y;
  logic [16:0] p1x;
  logic [16:0] p1y;

  assign mvx = amvr_round(cand_mvx, precision);
  assign mvy = amvr_round(cand_mvy, precision);
  assign p0x = amvr_round(pred_0x, precision);
  assign p0y = amvr_round(pred_0y, precision);
  assign p1x = amvr_round(pred_1x, precision);
  assign p1y = amvr_round(pred_1y, precision);

  // Integer offset inside the window. The range test compares the integer
  // position with bounds formed at the header, so only the low five bits of
  // the offset need a subtraction.
  logic [16:0] integer_x;
  logic [16:0] integer_y;
  logic [4:0]  offset_x;
  logic [4:0]  offset_y;
  logic        inside_x;
  logic        inside_y;

  assign integer_x = {{2{mvx[16]}}, mvx[16:2]};
  assign integer_y = {{2{mvy[16]}}, mvy[16:2]};
  assign offset_x  = integer_x[4:0] - window_x;
  assign offset_y  = integer_y[4:0] - window_y;
  assign inside_x  = $signed(integer_x) >= $signed(left_bound) && $signed(integer_x) <= $signed(right_bound);
  assign inside_y  = $signed(integer_y) >= $signed(top_bound) && $signed(integer_y) <= $signed(bottom_bound);

  // Bank of the phase
  logic        alternative;
  logic [4:0]  bank;
  logic [18:0] bank_hot;

  assign alternative = cand_kind ? (precision == 2'd1) : cand_hpel;

  always_comb begin
    if (alternative && mvx[1:0] == 2'd2 && mvy[1:0] == 2'd0) begin
      bank = 5'd16;
    end else if (alternative && mvx[1:0] == 2'd0 && mvy[1:0] == 2'd2) begin
      bank = 5'd17;
    end else if (alternative && mvx[1:0] == 2'd2 && mvy[1:0] == 2'd2) begin
      bank = 5'd18;
    end else begin
      bank = {1'b0, mvy[1:0], mvx[1:0]};
    end
  end

  always_comb begin
    for (int b = 0; b < 19; b++) begin
      bank_hot[b] = bank == 5'(b);
    end
  end

  // ==========================================================================
  // Exclusion and skip
  // ==========================================================================

  // A coarse AMVP candidate is uncodable when both rounded predictors equal
  // its rounded vector, since no AMVR flag could be sent. No wider window
  // would help it, so it is excluded like a disabled one and only a
  // candidate outside the window is skipped.
  logic excluded;
  logic uncodable;
  logic skipped;

  assign uncodable = cand_kind && precision != 2'd0 && mvx == p0x && mvy == p0y && mvx == p1x && mvy == p1y;
  assign excluded  = cand_kind ? (!cu_amvr_en[precision] || uncodable) : (!cu_merge_en || cand_sel >= cu_max_merge);
  assign skipped   = !excluded && (!inside_x || !inside_y);

  // ==========================================================================
  // Record register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_end   <= 1'b0;
      rec_eval  <= 1'b0;
      rec_skip  <= 1'b0;
    end else begin
      rec_valid <= candidate_take | list_end;
      rec_end   <= list_end;
      rec_eval  <= candidate_take & !excluded & !skipped;
      rec_skip  <= candidate_take & skipped;
    end
  end

  logic record_clk;

  rdo_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (candidate_take),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_index    <= count;
    rec_kind     <= cand_kind;
    rec_sel      <= cand_sel;
    rec_bank     <= bank;
    rec_bank_hot <= bank_hot;
    rec_ox       <= offset_x;
    rec_oy       <= offset_y;
    rec_mvx      <= mvx;
    rec_mvy      <= mvy;
    rec_p0x      <= p0x;
    rec_p0y      <= p0y;
    rec_p1x      <= p1x;
    rec_p1y      <= p1y;
  end

endmodule
