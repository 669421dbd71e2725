// ============================================================================
// rdo_arbiter.sv    Cost, minimum over evaluations and decision output
// ============================================================================

module rdo_arbiter #(
  parameter int N_LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // Batch issue
  input  logic                   batch_start,
  input  logic                   batch_last,
  input  logic [N_LANES-1:0]     lane_active,
  input  logic [N_LANES*4-1:0]   lane_eval,

  // Lane results
  input  logic [N_LANES*20-1:0]  lane_satd,
  input  logic [N_LANES-1:0]     lane_satd_valid,

  // CU hand-over
  input  logic                   handover,
  input  logic [16*15-1:0]       info_rate,
  input  logic [16*4-1:0]        info_index,
  input  logic [16*7-1:0]        info_bins,
  input  logic [15:0]            info_kind,
  input  logic [16*3-1:0]        info_sel,
  input  logic [7:0]             meta_tag,
  input  logic [4:0]             meta_skips,
  input  logic                   meta_conflict,
  input  logic                   meta_framing,
  input  logic [4:0]             meta_batches,
  output logic                   arb_idle,

  // Decision stream
  output logic                   m_dec_tvalid,
  input  logic                   m_dec_tready,
  output logic [47:0]            m_dec_tdata,

  // Counter events
  output logic                   ev_decision,
  output logic [4:0]             ev_skipped,
  output logic                   ev_conflict,
  output logic                   ev_framing
);

  localparam int GROUPS    = (N_LANES + 3) / 4;
  localparam int PADDED    = 4 * GROUPS;
  localparam int LANE_BITS = $clog2(N_LANES);

  // A choice orders on (invalid, cost, index); the index breaks cost ties.
  // The invalid bit decides alone, so an unused lane's stale cost never
  // enters a comparison.
  typedef struct packed {
    logic        invalid;
    logic [20:0] cost;
    logic [3:0]  index;
    logic [6:0]  bin_count;
    logic        kind;
    logic [2:0]  sel;
  } choice_t;

  localparam choice_t NO_CHOICE = '{invalid: 1'b1, default: '0};

  function automatic choice_t better(input choice_t a, input choice_t b);
    if (a.invalid) begin
      return b;
    end
    if (b.invalid) begin
      return a;
    end
    if ({a.cost, a.index} <= {b.cost, b.index}) begin
      return a;
    end
    return b;
  endfunction

  // ==========================================================================
  // CU progress
  // ==========================================================================

  logic       in_progress;
  logic       copy_loaded;
  logic [4:0] pop_count;
  logic       final_fire;
  logic       pop;

  assign pop      = |lane_satd_valid;
  assign arb_idle = !in_progress;

  always_ff @(posedge clk) begin
    if (!rst_n || final_fire) begin
      in_progress <= 1'b0;
      copy_loaded <= 1'b0;
      pop_count   <= '0;
    end else begin
      if (batch_start || handover) begin
        in_progress <= 1'b1;
      end
      if (handover) begin
        copy_loaded <= 1'b1;
      end
      if (pop) begin
        pop_count <= pop_count + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Copy of the evaluation table
  // ==========================================================================

  // The scheduler takes the next CU's candidates right after hand-over, so
  // the rates of this CU are kept here until its decision is formed.
  logic        copy_clk;
  logic [14:0] copy_rate  [16];
  logic [3:0]  copy_index [16];
  logic [6:0]  copy_bins  [16];
  logic        copy_kind  [16];
  logic [2:0]  copy_sel   [16];
  logic [7:0]  cu_tag;
  logic [4:0]  cu_skips;
  logic        cu_conflict;
  logic        cu_framing;
  logic [4:0]  cu_batches;

  rdo_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (handover),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int e = 0; e < 16; e++) begin
      copy_rate[e]  <= info_rate[15*e +: 15];
      copy_index[e] <= info_index[4*e +: 4];
      copy_bins[e]  <= info_bins[7*e +: 7];
      copy_kind[e]  <= info_kind[e];
      copy_sel[e]   <= info_sel[3*e +: 3];
    end
    cu_tag      <= meta_tag;
    cu_skips    <= meta_skips;
    cu_conflict <= meta_conflict;
    cu_framing  <= meta_framing;
    cu_batches  <= meta_batches;
  end

  // ==========================================================================
  // Lane map of batches in flight
  // ==========================================================================

  // A batch's results arrive during the next batch, so two maps are kept
  logic [N_LANES*4-1:0] map_eval   [2];
  logic [N_LANES-1:0]   map_active [2];
  logic                 map_last   [2];
  logic                 map_write;
  logic                 map_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_write <= 1'b0;
      map_read  <= 1'b0;
    end else begin
      map_write <= map_write ^ batch_start;
      map_read  <= map_read ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      map_eval[map_write]   <= lane_eval;
      map_active[map_write] <= lane_active;
      map_last[map_write]   <= batch_last;
    end
  end

  logic [N_LANES*4-1:0] head_eval;
  logic [N_LANES-1:0]   head_active;
  logic                 head_last;

  assign head_eval   = map_eval[map_read];
  assign head_active = map_active[map_read];
  assign head_last   = map_last[map_read];

  // ==========================================================================
  // Rates of the last batch
  // ==========================================================================

  // Once the list has ended, the rates of the last batch's evaluations are
  // loaded per lane, one lane a cycle, so its results need no table access.
  logic                 last_armed;
  logic [N_LANES*4-1:0] last_map;
  logic                 loader_busy;
  logic                 loader_ready;
  logic [LANE_BITS-1:0] loader_lane;
  logic                 fast_pop;
  logic                 slow_pop;
  logic                 fast_valid;
  logic                 fast_done;

  assign fast_pop = pop && head_last && loader_ready;
  assign slow_pop = pop && !fast_pop;

  always_ff @(posedge clk) begin
    if (batch_start && batch_last) begin
      last_map <= lane_eval;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || final_fire) begin
      last_armed   <= 1'b0;
      loader_busy  <= 1'b0;
      loader_ready <= 1'b0;
      loader_lane  <= '0;
    end else begin
      if (batch_start && batch_last) begin
        last_armed <= 1'b1;
      end else if (pop && head_last) begin
        last_armed <= 1'b0;
      end

      if (loader_busy) begin
        loader_busy  <= loader_lane != LANE_BITS'(N_LANES - 1);
        loader_ready <= loader_lane == LANE_BITS'(N_LANES - 1);
        loader_lane  <= loader_lane + 1'b1;
      end else if (copy_loaded && last_armed && !loader_ready) begin
        loader_busy <= 1'b1;
        loader_lane <= '0;
      end
    end
  end

  logic       fast_clk;
  logic [3:0] loader_eval;

  assign loader_eval = last_map[4*loader_lane +: 4];

  rdo_clock_gate u_fast_gate (
    .clk     (clk),
    .enable  (loader_busy || fast_pop || fast_valid),
    .scan_en (scan_en),
    .gclk    (fast_clk)
  );

  logic [14:0] lane_rate  [N_LANES];
  logic [3:0]  lane_index [N_LANES];
  logic [6:0]  lane_bins  [N_LANES];
  logic        lane_kind  [N_LANES];
  logic [2:0]  lane_sel   [N_LANES];

  always_ff @(posedge fast_clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (loader_busy && loader_lane == LANE_BITS'(l)) begin
        lane_rate[l]  <= copy_rate[loader_eval];
        lane_index[l] <= copy_index[loader_eval];
        lane_bins[l]  <= copy_bins[loader_eval];
        lane_kind[l]  <= copy_kind[loader_eval];
        lane_sel[l]   <= copy_sel[loader_eval];
      end
    end
  end

  // Cost per lane, the other fields staying in the lane registers above
  logic [20:0]        lane_sum [N_LANES];
  logic [N_LANES-1:0] lane_idle;
  choice_t            lane_cost  [PADDED];
  choice_t            group_best [3];

  always_ff @(posedge fast_clk) begin
    if (fast_pop) begin
      for (int l = 0; l < N_LANES; l++) begin
        lane_sum[l]  <= 21'(lane_satd[20*l +: 20]) + 21'(lane_rate[l]);
        lane_idle[l] <= !head_active[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < PADDED; l++) begin
      lane_cost[l] = NO_CHOICE;
      if (l < N_LANES) begin
        lane_cost[l].invalid   = lane_idle[l];
        lane_cost[l].cost      = lane_sum[l];
        lane_cost[l].index     = lane_index[l];
        lane_cost[l].bin_count = lane_bins[l];
        lane_cost[l].kind      = lane_kind[l];
        lane_cost[l].sel       = lane_sel[l];
      end
    end
  end

  // Two comparison levels per cycle
  always_ff @(posedge fast_clk) begin
    if (fast_valid) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_best[g] <= better(better(lane_cost[4*g], lane_cost[4*g + 1]),
                                better(lane_cost[4*g + 2], lane_cost[4*g + 3]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || final_fire) begin
      fast_valid <= 1'b0;
      fast_done  <= 1'b0;
    end else begin
      fast_valid <= fast_pop;
      if (fast_valid) begin
        fast_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Results of other batches
  // ==========================================================================

  // Their SATDs are written to a table one lane a cycle and reduced once the
  // rates are final, which is long before the last batch ends.
  logic                 satd_clk;
  logic [19:0]          capture      [N_LANES];
  logic [N_LANES*4-1:0] drain_eval;
  logic [N_LANES-1:0]   drain_active;
  logic [19:0]          satd_table   [16];
  logic                 drain_busy;
  logic [LANE_BITS-1:0] drain_lane;
  logic [3:0]           drain_entry;
  logic                 drain_write;

  assign drain_entry = drain_eval[4*drain_lane +: 4];
  assign drain_write = drain_busy && drain_active[drain_lane];

  rdo_clock_gate u_satd_gate (
    .clk     (clk),
    .enable  (slow_pop || drain_busy),
    .scan_en (scan_en),
    .gclk    (satd_clk)
  );

  always_ff @(posedge satd_clk) begin
    if (slow_pop) begin
      for (int l = 0; l < N_LANES; l++) begin
        capture[l] <= lane_satd[20*l +: 20];
      end
      drain_eval   <= head_eval;
      drain_active <= head_active;
    end
  end

  always_ff @(posedge satd_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (drain_write && drain_entry == 4'(e)) begin
        satd_table[e] <= capture[drain_lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_lane <= '0;
    end else if (slow_pop) begin
      drain_busy <= 1'b1;
      drain_lane <= '0;
    end else if (drain_busy) begin
      drain_busy <= drain_lane != LANE_BITS'(N_LANES - 1);
      drain_lane <= drain_lane + 1'b1;
    end
  end

  // Reduction of the table. One entry is picked per cycle and its cost is
  // formed in the next.
  logic [15:0] pending;
  logic [3:0]  pick;
  logic        pick_go;
  logic [3:0]  picked;
  logic        picked_valid;
  choice_t     reduced;
  logic        reduced_valid;
  choice_t     best;

  always_comb begin
    pick = '0;
    for (int e = 15; e >= 0; e--) begin
      if (pending[e]) begin
        pick = 4'(e);
      end
    end
  end

  assign pick_go = copy_loaded && pending != '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        pending[e] <= 1'b0;
      end else if (drain_write && drain_entry == 4'(e)) begin
        pending[e] <= 1'b1;
      end else if (pick_go && pick == 4'(e)) begin
        pending[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go) begin
      picked <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (picked_valid) begin
      reduced.invalid   <= 1'b0;
      reduced.cost      <= 21'(satd_table[picked]) + 21'(copy_rate[picked]);
      reduced.index     <= copy_index[picked];
      reduced.bin_count <= copy_bins[picked];
      reduced.kind      <= copy_kind[picked];
      reduced.sel       <= copy_sel[picked];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid  <= 1'b0;
      reduced_valid <= 1'b0;
    end else begin
      picked_valid  <= pick_go;
      reduced_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || final_fire) begin
      best <= NO_CHOICE;
    end else if (reduced_valid) begin
      best <= better(best, reduced);
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic    dec_valid;
  logic [4:0] dec_skips;
  logic    settled;
  choice_t final_group [4];
  choice_t winner;
  logic [47:0] word;

  assign settled    = !drain_busy && pending == '0 && !picked_valid && !reduced_valid && !fast_valid;
  assign final_fire = in_progress && copy_loaded && pop_count == cu_batches && settled && !dec_valid;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      final_group[g] = NO_CHOICE;
      if (g < GROUPS) begin
        final_group[g]         = group_best[g];
        final_group[g].invalid = group_best[g].invalid || !fast_done;
      end
    end
    final_group[3] = best;
    winner = better(better(final_group[0], final_group[1]), better(final_group[2], final_group[3]));
  end

  always_comb begin
    word[47] = cu_framing;
    word[46] = cu_conflict;
    word[45] = cu_skips != '0;
    word[44] = winner.invalid;
    word[35:28] = cu_tag;
    if (winner.invalid) begin
      word[43:41] = '0;
      word[40]    = 1'b0;
      word[39:36] = '0;
      word[27:21] = '0;
      word[20:0]  = '1;
    end else begin
      word[43:41] = winner.sel;
      word[40]    = winner.kind;
      word[39:36] = winner.index;
      word[27:21] = winner.bin_count;
      word[20:0]  = winner.cost;
    end
  end

  // The sink's ready acts on the valid register directly, because valid must
  // fall in the cycle after a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (final_fire) begin
      dec_valid <= 1'b1;
    end else if (m_dec_tready) begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_fire) begin
      m_dec_tdata <= word;
      dec_skips   <= cu_skips;
    end
  end

  // Valid is low from the second edge of a core reset, through the port copy
  // of the synchronized reset.
  assign m_dec_tvalid = dec_valid & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_decision <= 1'b0;
    end else begin
      ev_decision <= dec_valid & m_dec_tready;
    end
  end

  always_ff @(posedge clk) begin
    ev_skipped  <= dec_skips;
    ev_conflict <= m_dec_tdata[46];
    ev_framing  <= m_dec_tdata[47];
  end

endmodule
