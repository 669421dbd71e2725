// ============================================================================
// rdo_scheduler.sv    Evaluation table, greedy batches and read sequencer
// ============================================================================

module rdo_scheduler #(
  parameter int N_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Candidate record
  input  logic                  rec_valid,
  input  logic                  rec_end,
  input  logic                  rec_eval,
  input  logic                  rec_skip,
  input  logic [4:0]            rec_bank,
  input  logic [18:0]           rec_bank_hot,
  input  logic [4:0]            rec_ox,
  input  logic [4:0]            rec_oy,
  output logic [3:0]            rec_eval_id,

  // Rate of an evaluated candidate
  input  logic                  rate_valid,
  input  logic [3:0]            rate_eval_id,
  input  logic [3:0]            rate_index,
  input  logic [14:0]           rate_value,
  input  logic [6:0]            rate_bins,
  input  logic                  rate_kind,
  input  logic [2:0]            rate_sel,
  input  logic                  rate_busy,

  // CU context
  input  logic [7:0]            cu_tag,
  input  logic                  cu_framing,
  output logic                  cu_close,

  // Plane banks and original RAM
  input  logic                  pln_done,
  input  logic                  pln_framing,
  input  logic                  org_done,
  input  logic                  org_framing,
  output logic                  pln_release,
  output logic                  org_release,
  output logic [18:0]           rd_en,
  output logic [19*8-1:0]       rd_addr,
  output logic                  org_rd_en,
  output logic [5:0]            org_rd_addr,

  // Lanes
  output logic                  batch_start,
  output logic                  batch_last,
  output logic [N_LANES-1:0]    lane_active,
  output logic [N_LANES*5-1:0]  lane_bank,
  output logic [N_LANES*2-1:0]  lane_align,
  output logic [N_LANES*4-1:0]  lane_eval,

  // Arbiter
  input  logic                  arb_idle,
  output logic                  handover,
  output logic [16*15-1:0]      info_rate,
  output logic [16*4-1:0]       info_index,
  output logic [16*7-1:0]       info_bins,
  output logic [15:0]           info_kind,
  output logic [16*3-1:0]       info_sel,
  output logic [7:0]            meta_tag,
  output logic [4:0]            meta_skips,
  output logic                  meta_conflict,
  output logic                  meta_framing,
  output logic [4:0]            meta_batches
);

  localparam int BANKS     = 19;
  localparam int LANE_BITS = $clog2(N_LANES);

  // Cycles after a release before pln_done and org_done describe the next CU
  localparam logic [1:0] RELEASE_GUARD = 2'd2;

  // ==========================================================================
  // Table state
  // ==========================================================================

  logic        entry_valid  [16];
  logic [14:0] entry_key    [16];
  logic [3:0]  entry_batch  [16];
  logic [LANE_BITS-1:0] entry_lane [16];
  logic [3:0]  batch_count  [16];
  logic [18:0] batch_mask   [16];

  logic [4:0]  eval_count;
  logic [4:0]  batches;
  logic [4:0]  next_batch;
  logic        list_ended;
  logic        cu_released;
  logic [4:0]  skip_count;
  logic        plane_framing;
  logic        original_framing;

  // Best rate per evaluation
  logic        best_valid   [16];
  logic [14:0] best_rate    [16];
  logic [3:0]  best_index   [16];
  logic [6:0]  best_bins    [16];
  logic        best_kind    [16];
  logic [2:0]  best_sel     [16];

  // Sequencer state
  logic        seq_active;
  logic [3:0]  seq_row;
  logic [2:0]  seq_word;
  logic        hand_reads;
  logic [1:0]  guard;

  // ==========================================================================
  // Evaluation lookup
  // ==========================================================================

  // A new evaluation is written to the table one cycle after its record,
  // from the assignment register below. Until then the lookup also compares
  // with that register and counts its place.
  logic                 assign_valid;
  logic [14:0]          assign_key;
  logic [3:0]           assign_batch;
  logic [LANE_BITS-1:0] assign_lane;
  logic [18:0]          assign_bank_hot;
  logic [3:0]           assign_eval;

  logic [14:0] record_key;
  logic [15:0] key_hit;
  logic        pending_hit;
  logic        any_hit;
  logic [3:0]  hit_id;
  logic        new_eval;

  assign record_key = {rec_bank, rec_ox, rec_oy};

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      key_hit[e] = entry_valid[e] && entry_key[e] == record_key;
    end
  end

  // Keys are unique, so the hit vector is one-hot
  always_comb begin
    hit_id = pending_hit ? assign_eval : '0;
    for (int e = 0; e < 16; e++) begin
      if (key_hit[e]) begin
        hit_id = hit_id | 4'(e);
      end
    end
  end

  assign pending_hit = assign_valid && assign_key == record_key;
  assign any_hit     = pending_hit || key_hit != '0;
  assign new_eval    = rec_valid && rec_eval && !any_hit;
  assign rec_eval_id = any_hit ? hit_id : eval_count[3:0];

  // ==========================================================================
  // Batch choice
  // ==========================================================================

  // Every batch below next_batch is full or was issued at the end of the
  // list, so the lowest open batch is never one already issued.
  logic [15:0]          pending_place;
  logic [3:0]           place_count [16];
  logic [15:0]          batch_open;
  logic [3:0]           target;
  logic [LANE_BITS-1:0] target_lane;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      pending_place[k] = assign_valid && assign_batch == 4'(k);
      place_count[k]   = batch_count[k] + 4'(pending_place[k]);
      batch_open[k]    = place_count[k] != 4'(N_LANES)
                      && (batch_mask[k] & rec_bank_hot) == '0
                      && !(pending_place[k] && (assign_bank_hot & rec_bank_hot) != '0);
    end
  end

  always_comb begin
    target = 4'd15;
    for (int k = 15; k >= 0; k--) begin
      if (batch_open[k]) begin
        target = 4'(k);
      end
    end
  end

  assign target_lane = LANE_BITS'(place_count[target]);

  // ==========================================================================
  // Assignment register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || handover) begin
      assign_valid <= 1'b0;
    end else begin
      assign_valid <= new_eval;
    end
  end

  always_ff @(posedge clk) begin
    if (new_eval) begin
      assign_key      <= record_key;
      assign_batch    <= target;
      assign_lane     <= target_lane;
      assign_bank_hot <= rec_bank_hot;
      assign_eval     <= eval_count[3:0];
    end
  end

  logic [4:0] assign_bank;
  logic [7:0] assign_base;
  logic [1:0] assign_align;

  assign assign_bank  = assign_key[14:10];
  assign assign_base  = {assign_key[4:0], assign_key[9:7]};
  assign assign_align = assign_key[6:5];

  // ==========================================================================
  // Issue of the next batch
  // ==========================================================================

  logic [3:0] next_count;
  logic       batch_ready;
  logic       first_batch;
  logic       first_allowed;
  logic       more_allowed;
  logic       seq_end;
  logic       issue;
  logic       joins_issue;
  logic       joins_after;
  logic       last_now;

  assign next_count  = next_batch[4] ? '0 : place_count[next_batch[3:0]];
  assign batch_ready = next_count != '0 && (next_count == 4'(N_LANES) || list_ended);
  assign first_batch = next_batch == '0;
  assign seq_end     = seq_active && seq_row == 4'd15 && seq_word == 3'd4;

  // The first batch waits for the CU's planes and originals, for the reads
  // of the previous CU and for the arbiter to be free.
  assign first_allowed = !seq_active && !hand_reads && guard == '0 && pln_done && org_done && arb_idle;
  assign more_allowed  = !seq_active || seq_end;
  assign issue         = batch_ready && (first_batch ? first_allowed : more_allowed);
  assign last_now      = list_ended && batches == next_batch + 5'd1;

  // The registered evaluation joins the batch that issues now, or the one
  // that is next afterwards.
  assign joins_issue = assign_valid && 5'(assign_batch) == next_batch;
  assign joins_after = assign_valid && 5'(assign_batch) == next_batch + 5'(issue);

  // ==========================================================================
  // Release and hand-over
  // ==========================================================================

  logic all_issued;
  logic release_running;
  logic release_idle;
  logic release_empty;
  logic release_now;
  logic tail_ready;
  logic empty_ready;
  logic reads_ready;
  logic conflict;

  assign all_issued = next_batch == batches;

  // The running batch is the last of its CU. No batch can issue then,
  // because none is left or the table holds a CU that has not started.
  assign release_running = seq_end && (hand_reads || (list_ended && all_issued));

  // The list ended after its last batch had finished
  assign release_idle = !seq_active && !hand_reads && list_ended && batches != '0 && all_issued && !cu_released;

  // A CU without evaluations frees its planes and originals at hand-over
  assign release_empty = handover && batches == '0;

  assign release_now = release_running || release_idle || release_empty;

  assign tail_ready  = list_ended && !rate_busy && all_issued;
  assign empty_ready = batches == '0 && pln_done && org_done && guard == '0 && !seq_active && !hand_reads && arb_idle;
  assign reads_ready = batches != '0 && ((seq_active && !hand_reads) || cu_released);
  assign handover    = tail_ready && (empty_ready || reads_ready);
  assign cu_close    = handover;

  // Extra batches beyond ceil(E / N_LANES)
  logic [8:0] batch_capacity;

  assign batch_capacity = 9'(batches - 5'd1) * 9'(N_LANES);
  assign conflict       = batches != '0 && batch_capacity >= 9'(eval_count);

  // ==========================================================================
  // Table registers
  // ==========================================================================

  logic table_clk;

  rdo_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (!rst_n || assign_valid || rate_valid || handover),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n || handover) begin
        entry_valid[e] <= 1'b0;
      end else if (assign_valid && assign_eval == 4'(e)) begin
        entry_valid[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (assign_valid && assign_eval == 4'(e)) begin
        entry_key[e]   <= assign_key;
        entry_batch[e] <= assign_batch;
        entry_lane[e]  <= assign_lane;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (!rst_n || handover) begin
        batch_count[k] <= '0;
        batch_mask[k]  <= '0;
      end else if (pending_place[k]) begin
        batch_count[k] <= place_count[k];
        batch_mask[k]  <= batch_mask[k] | assign_bank_hot;
      end
    end
  end

  // Candidates come in index order, so an equal rate keeps the earlier one
  always_ff @(posedge table_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n || handover) begin
        best_valid[e] <= 1'b0;
      end else if (rate_valid && rate_eval_id == 4'(e) && (!best_valid[e] || rate_value < best_rate[e])) begin
        best_valid[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (rate_valid && rate_eval_id == 4'(e) && (!best_valid[e] || rate_value < best_rate[e])) begin
        best_rate[e]  <= rate_value;
        best_index[e] <= rate_index;
        best_bins[e]  <= rate_bins;
        best_kind[e]  <= rate_kind;
        best_sel[e]   <= rate_sel;
      end
    end
  end

  // ==========================================================================
  // CU state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || handover) begin
      eval_count  <= '0;
      batches     <= '0;
      next_batch  <= '0;
      list_ended  <= 1'b0;
      cu_released <= 1'b0;
      skip_count  <= '0;
    end else begin
      if (new_eval && 5'(target) == batches) begin
        batches <= batches + 5'd1;
      end
      if (new_eval) begin
        eval_count <= eval_count + 5'd1;
      end
      if (issue) begin
        next_batch <= next_batch + 5'd1;
      end
      if (rec_valid && rec_end) begin
        list_ended <= 1'b1;
      end
      if ((release_running && !hand_reads) || release_idle) begin
        cu_released <= 1'b1;
      end
      if (rec_valid && rec_skip) begin
        skip_count <= skip_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && first_batch) begin
      plane_framing    <= pln_framing;
      original_framing <= org_framing;
    end
  end

  // ==========================================================================
  // Composition of the next batch
  // ==========================================================================

  // Evaluations that join the next batch are written here as they are
  // placed. After an issue, a scan of the table collects those placed
  // earlier in the batch that has become next. The scan ends long before
  // that batch can issue.
  logic                 scan_active;
  logic [3:0]           scan_entry;
  logic                 scan_hit;
  logic [LANE_BITS-1:0] scan_lane;
  logic [4:0]           scan_bank;
  logic [9:0]           scan_offset;

  logic [BANKS-1:0]     next_used;
  logic [7:0]           next_base       [BANKS];
  logic [N_LANES-1:0]   next_lane_active;
  logic [4:0]           next_lane_bank  [N_LANES];
  logic [1:0]           next_lane_align [N_LANES];
  logic [3:0]           next_lane_eval  [N_LANES];

  assign scan_hit    = scan_active && entry_valid[scan_entry] && !next_batch[4] && entry_batch[scan_entry] == next_batch[3:0];
  assign scan_lane   = entry_lane[scan_entry];
  assign scan_bank   = entry_key[scan_entry][14:10];
  assign scan_offset = entry_key[scan_entry][9:0];

  always_ff @(posedge clk) begin
    if (!rst_n || handover) begin
      scan_active <= 1'b0;
      scan_entry  <= '0;
    end else if (issue) begin
      scan_active <= 1'b1;
      scan_entry  <= '0;
    end else if (scan_active) begin
      scan_active <= scan_entry != 4'd15;
      scan_entry  <= scan_entry + 4'd1;
    end
  end

  // An issue clears the set before the new evaluation's bits are added
  logic [BANKS-1:0]   next_used_kept;
  logic [N_LANES-1:0] next_lane_kept;

  always_comb begin
    next_used_kept = issue ? '0 : next_used;
    next_lane_kept = issue ? '0 : next_lane_active;
    if (!issue && scan_hit) begin
      next_used_kept[scan_bank] = 1'b1;
      next_lane_kept[scan_lane] = 1'b1;
    end
    if (joins_after) begin
      next_used_kept[assign_bank] = 1'b1;
      next_lane_kept[assign_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || handover) begin
      next_used        <= '0;
      next_lane_active <= '0;
    end else begin
      next_used        <= next_used_kept;
      next_lane_active <= next_lane_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue && scan_hit) begin
      next_base[scan_bank]       <= {scan_offset[4:0], scan_offset[9:7]};
      next_lane_bank[scan_lane]  <= scan_bank;
      next_lane_align[scan_lane] <= scan_offset[6:5];
      next_lane_eval[scan_lane]  <= scan_entry;
    end
    if (joins_after) begin
      next_base[assign_bank]        <= assign_base;
      next_lane_bank[assign_lane]   <= assign_bank;
      next_lane_align[assign_lane]  <= assign_align;
      next_lane_eval[assign_lane]   <= assign_eval;
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // A batch reads row r, word g of each evaluation's window in cycle 5r + g,
  // and original group g - 1 of row r in the same cycle for g = 1 to 4.
  logic       seq_active_next;
  logic [3:0] seq_row_next;
  logic [2:0] seq_word_next;

  always_comb begin
    if (issue) begin
      seq_active_next = 1'b1;
      seq_row_next    = '0;
      seq_word_next   = '0;
    end else if (seq_end) begin
      seq_active_next = 1'b0;
      seq_row_next    = '0;
      seq_word_next   = '0;
    end else if (seq_active && seq_word == 3'd4) begin
      seq_active_next = 1'b1;
      seq_row_next    = seq_row + 4'd1;
      seq_word_next   = '0;
    end else if (seq_active) begin
      seq_active_next = 1'b1;
      seq_row_next    = seq_row;
      seq_word_next   = seq_word + 3'd1;
    end else begin
      seq_active_next = 1'b0;
      seq_row_next    = seq_row;
      seq_word_next   = seq_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active  <= 1'b0;
      seq_row     <= '0;
      seq_word    <= '0;
      org_rd_en   <= 1'b0;
      rd_en       <= '0;
      batch_start <= 1'b0;
      batch_last  <= 1'b0;
    end else begin
      seq_active  <= seq_active_next;
      seq_row     <= seq_row_next;
      seq_word    <= seq_word_next;
      org_rd_en   <= seq_active_next && seq_word_next != 3'd0;
      batch_start <= issue;
      batch_last  <= issue && last_now;
      if (issue) begin
        rd_en <= next_used | (joins_issue ? assign_bank_hot : '0);
      end else if (seq_end) begin
        rd_en <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    org_rd_addr <= {seq_row_next, 2'(seq_word_next - 3'd1)};
  end

  // Bank addresses advance by one word, or by four at the end of a row
  logic [7:0] address_step;

  assign address_step = seq_word == 3'd4 ? 8'd4 : 8'd1;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (issue) begin
        rd_addr[8*b +: 8] <= (joins_issue && assign_bank_hot[b]) ? assign_base : next_base[b];
      end else if (seq_active) begin
        rd_addr[8*b +: 8] <= rd_addr[8*b +: 8] + address_step;
      end
    end
  end

  // Lane assignment of the issued batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= '0;
    end else if (issue) begin
      for (int l = 0; l < N_LANES; l++) begin
        lane_active[l] <= next_lane_active[l] || (joins_issue && assign_lane == LANE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int l = 0; l < N_LANES; l++) begin
        if (joins_issue && assign_lane == LANE_BITS'(l)) begin
          lane_bank[5*l +: 5]  <= assign_bank;
          lane_align[2*l +: 2] <= assign_align;
          lane_eval[4*l +: 4]  <= assign_eval;
        end else begin
          lane_bank[5*l +: 5]  <= next_lane_bank[l];
          lane_align[2*l +: 2] <= next_lane_align[l];
          lane_eval[4*l +: 4]  <= next_lane_eval[l];
        end
      end
    end
  end

  // ==========================================================================
  // Release of planes and originals
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_reads  <= 1'b0;
      guard       <= '0;
      pln_release <= 1'b0;
      org_release <= 1'b0;
    end else begin
      pln_release <= release_now;
      org_release <= release_now;
      if (release_now) begin
        guard <= RELEASE_GUARD;
      end else if (guard != '0) begin
        guard <= guard - 2'd1;
      end
      if (handover) begin
        hand_reads <= batches != '0 && seq_active && !cu_released && !release_running;
      end else if (release_running) begin
        hand_reads <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Hand-over to the arbiter
  // ==========================================================================

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      info_rate[15*e +: 15] = best_rate[e];
      info_index[4*e +: 4]  = best_index[e];
      info_bins[7*e +: 7]   = best_bins[e];
      info_kind[e]          = best_kind[e];
      info_sel[3*e +: 3]    = best_sel[e];
    end
  end

  assign meta_tag      = cu_tag;
  assign meta_skips    = skip_count;
  assign meta_conflict = conflict;
  assign meta_batches  = batches;
  assign meta_framing  = cu_framing || (batches != '0 ? (plane_framing || original_framing) : (pln_framing || org_framing));

endmodule
