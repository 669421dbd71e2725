// ============================================================================
// rdo_top.sv    Merge versus AMVP rate-distortion arbiter
// ============================================================================

module rdo_top #(
  parameter int N_LANES = 8
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Original samples
  input  logic         s_org_tvalid,
  output logic         s_org_tready,
  input  logic [159:0] s_org_tdata,
  input  logic         s_org_tlast,

  // Candidates
  input  logic         s_cand_tvalid,
  output logic         s_cand_tready,
  input  logic [63:0]  s_cand_tdata,
  input  logic         s_cand_tlast,

  // Interpolated planes
  input  logic         s_pln_tvalid,
  output logic         s_pln_tready,
  input  logic [511:0] s_pln_tdata,
  input  logic         s_pln_tlast,

  // Decisions
  output logic         m_dec_tvalid,
  input  logic         m_dec_tready,
  output logic [47:0]  m_dec_tdata,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;
  logic apb_rst_sync_n;

  rdo_reset_sync u_core_rst (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  // The gates that hold the stream handshakes low during a core reset take
  // the core's own synchronized reset: one chain samples rst_n, so the gates
  // and the core switch on the same edge.
  assign port_rst_n = core_rst_n;

  rdo_reset_sync u_apb_rst (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .rst_sync_n  (apb_rst_sync_n)
  );

  // ==========================================================================
  // APB registers and configuration snapshot
  // ==========================================================================

  logic        cfg_valid;
  logic        cfg_merge_en;
  logic [3:0]  cfg_amvr_en;
  logic [2:0]  cfg_max_merge;
  logic [15:0] cfg_lambda;
  logic        ev_decision;
  logic [4:0]  ev_skipped;
  logic        ev_conflict;
  logic        ev_framing;

  rdo_apb_regs #(
    .N_LANES (N_LANES)
  ) u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_sync_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_merge_en  (cfg_merge_en),
    .cfg_amvr_en   (cfg_amvr_en),
    .cfg_max_merge (cfg_max_merge),
    .cfg_lambda    (cfg_lambda),
    .ev_decision   (ev_decision),
    .ev_skipped    (ev_skipped),
    .ev_conflict   (ev_conflict),
    .ev_framing    (ev_framing)
  );

  // ==========================================================================
  // Candidate ingest and rate
  // ==========================================================================

  logic        cu_close;
  logic [7:0]  cu_tag;
  logic        cu_framing;
  logic [2:0]  cu_max_merge;
  logic [15:0] cu_lambda;

  logic        rec_valid;
  logic        rec_end;
  logic        rec_eval;
  logic        rec_skip;
  logic [3:0]  rec_index;
  logic        rec_kind;
  logic [2:0]  rec_sel;
  logic [4:0]  rec_bank;
  logic [18:0] rec_bank_hot;
  logic [4:0]  rec_ox;
  logic [4:0]  rec_oy;
  logic [16:0] rec_mvx;
  logic [16:0] rec_mvy;
  logic [16:0] rec_p0x;
  logic [16:0] rec_p0y;
  logic [16:0] rec_p1x;
  logic [16:0] rec_p1y;
  logic [3:0]  rec_eval_id;

  rdo_cand_ingest u_cand_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .s_cand_tvalid (s_cand_tvalid),
    .s_cand_tready (s_cand_tready),
    .s_cand_tdata  (s_cand_tdata),
    .s_cand_tlast  (s_cand_tlast),
    .cfg_valid     (cfg_valid),
    .cfg_merge_en  (cfg_merge_en),
    .cfg_amvr_en   (cfg_amvr_en),
    .cfg_max_merge (cfg_max_merge),
    .cfg_lambda    (cfg_lambda),
    .cu_close      (cu_close),
    .cu_tag        (cu_tag),
    .cu_framing    (cu_framing),
    .cu_max_merge  (cu_max_merge),
    .cu_lambda     (cu_lambda),
    .rec_valid     (rec_valid),
    .rec_end       (rec_end),
    .rec_eval      (rec_eval),
    .rec_skip      (rec_skip),
    .rec_index     (rec_index),
    .rec_kind      (rec_kind),
    .rec_sel       (rec_sel),
    .rec_bank      (rec_bank),
    .rec_bank_hot  (rec_bank_hot),
    .rec_ox        (rec_ox),
    .rec_oy        (rec_oy),
    .rec_mvx       (rec_mvx),
    .rec_mvy       (rec_mvy),
    .rec_p0x       (rec_p0x),
    .rec_p0y       (rec_p0y),
    .rec_p1x       (rec_p1x),
    .rec_p1y       (rec_p1y)
  );

  logic        rate_valid;
  logic [3:0]  rate_eval_id;
  logic [3:0]  rate_index;
  logic [14:0] rate_value;
  logic [6:0]  rate_bins;
  logic        rate_kind;
  logic [2:0]  rate_sel;
  logic        rate_busy;

  rdo_rate u_rate (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_eval     (rec_eval),
    .rec_eval_id  (rec_eval_id),
    .rec_index    (rec_index),
    .rec_kind     (rec_kind),
    .rec_sel      (rec_sel),
    .rec_mvx      (rec_mvx),
    .rec_mvy      (rec_mvy),
    .rec_p0x      (rec_p0x),
    .rec_p0y      (rec_p0y),
    .rec_p1x      (rec_p1x),
    .rec_p1y      (rec_p1y),
    .cu_max_merge (cu_max_merge),
    .cu_lambda    (cu_lambda),
    .rate_valid   (rate_valid),
    .rate_eval_id (rate_eval_id),
    .rate_index   (rate_index),
    .rate_value   (rate_value),
    .rate_bins    (rate_bins),
    .rate_kind    (rate_kind),
    .rate_sel     (rate_sel),
    .rate_busy    (rate_busy)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  logic                 pln_done;
  logic                 pln_framing;
  logic                 pln_release;
  logic                 org_done;
  logic                 org_framing;
  logic                 org_release;
  logic [18:0]          rd_en;
  logic [19*8-1:0]      rd_addr;
  logic                 org_rd_en;
  logic [5:0]           org_rd_addr;

  logic                 batch_start;
  logic                 batch_last;
  logic [N_LANES-1:0]   lane_active;
  logic [N_LANES*5-1:0] lane_bank;
  logic [N_LANES*2-1:0] lane_align;
  logic [N_LANES*4-1:0] lane_eval;

  logic                 arb_idle;
  logic                 handover;
  logic [16*15-1:0]     info_rate;
  logic [16*4-1:0]      info_index;
  logic [16*7-1:0]      info_bins;
  logic [15:0]          info_kind;
  logic [16*3-1:0]      info_sel;
  logic [7:0]           meta_tag;
  logic [4:0]           meta_skips;
  logic                 meta_conflict;
  logic                 meta_framing;
  logic [4:0]           meta_batches;

  rdo_scheduler #(
    .N_LANES (N_LANES)
  ) u_scheduler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_end       (rec_end),
    .rec_eval      (rec_eval),
    .rec_skip      (rec_skip),
    .rec_bank      (rec_bank),
    .rec_bank_hot  (rec_bank_hot),
    .rec_ox        (rec_ox),
    .rec_oy        (rec_oy),
    .rec_eval_id   (rec_eval_id),
    .rate_valid    (rate_valid),
    .rate_eval_id  (rate_eval_id),
    .rate_index    (rate_index),
    .rate_value    (rate_value),
    .rate_bins     (rate_bins),
    .rate_kind     (rate_kind),
    .rate_sel      (rate_sel),
    .rate_busy     (rate_busy),
    .cu_tag        (cu_tag),
    .cu_framing    (cu_framing),
    .cu_close      (cu_close),
    .pln_done      (pln_done),
    .pln_framing   (pln_framing),
    .org_done      (org_done),
    .org_framing   (org_framing),
    .pln_release   (pln_release),
    .org_release   (org_release),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .org_rd_en     (org_rd_en),
    .org_rd_addr   (org_rd_addr),
    .batch_start   (batch_start),
    .batch_last    (batch_last),
    .lane_active   (lane_active),
    .lane_bank     (lane_bank),
    .lane_align    (lane_align),
    .lane_eval     (lane_eval),
    .arb_idle      (arb_idle),
    .handover      (handover),
    .info_rate     (info_rate),
    .info_index    (info_index),
    .info_bins     (info_bins),
    .info_kind     (info_kind),
    .info_sel      (info_sel),
    .meta_tag      (meta_tag),
    .meta_skips    (meta_skips),
    .meta_conflict (meta_conflict),
    .meta_framing  (meta_framing),
    .meta_batches  (meta_batches)
  );

  // ==========================================================================
  // Plane banks and original RAM
  // ==========================================================================

  logic [19*64-1:0] bank_rd_data;
  logic [63:0]      org_rd_data;

  rdo_plane_write u_plane_write (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s_pln_tvalid (s_pln_tvalid),
    .s_pln_tready (s_pln_tready),
    .s_pln_tdata  (s_pln_tdata),
    .s_pln_tlast  (s_pln_tlast),
    .pln_done     (pln_done),
    .pln_framing  (pln_framing),
    .pln_release  (pln_release),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (bank_rd_data)
  );

  rdo_org_path u_org_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s_org_tvalid (s_org_tvalid),
    .s_org_tready (s_org_tready),
    .s_org_tdata  (s_org_tdata),
    .s_org_tlast  (s_org_tlast),
    .org_done     (org_done),
    .org_framing  (org_framing),
    .org_release  (org_release),
    .org_rd_en    (org_rd_en),
    .org_rd_addr  (org_rd_addr),
    .org_rd_data  (org_rd_data)
  );

  // ==========================================================================
  // Crossbar and lanes
  // ==========================================================================

  logic [N_LANES*52-1:0] lane_plane_word;
  logic [47:0]           org_hadamard;
  logic [N_LANES*20-1:0] lane_satd;
  logic [N_LANES-1:0]    lane_satd_valid;

  rdo_read_xbar #(
    .N_LANES (N_LANES)
  ) u_read_xbar (
    .clk             (clk),
    .bank_rd_data    (bank_rd_data),
    .org_rd_data     (org_rd_data),
    .batch_start     (batch_start),
    .lane_bank       (lane_bank),
    .lane_plane_word (lane_plane_word),
    .org_hadamard    (org_hadamard)
  );

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    rdo_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .batch_start  (batch_start),
      .active       (lane_active[l]),
      .align        (lane_align[2*l +: 2]),
      .plane_word   (lane_plane_word[52*l +: 52]),
      .org_hadamard (org_hadamard),
      .satd         (lane_satd[20*l +: 20]),
      .satd_valid   (lane_satd_valid[l])
    );
  end

  // ==========================================================================
  // Arbiter and decision output
  // ==========================================================================

  rdo_arbiter #(
    .N_LANES (N_LANES)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .batch_start     (batch_start),
    .batch_last      (batch_last),
    .lane_active     (lane_active),
    .lane_eval       (lane_eval),
    .lane_satd       (lane_satd),
    .lane_satd_valid (lane_satd_valid),
    .handover        (handover),
    .info_rate       (info_rate),
    .info_index      (info_index),
    .info_bins       (info_bins),
    .info_kind       (info_kind),
    .info_sel        (info_sel),
    .meta_tag        (meta_tag),
    .meta_skips      (meta_skips),
    .meta_conflict   (meta_conflict),
    .meta_framing    (meta_framing),
    .meta_batches    (meta_batches),
    .arb_idle        (arb_idle),
    .m_dec_tvalid    (m_dec_tvalid),
    .m_dec_tready    (m_dec_tready),
    .m_dec_tdata     (m_dec_tdata),
    .ev_decision     (ev_decision),
    .ev_skipped      (ev_skipped),
    .ev_conflict     (ev_conflict),
    .ev_framing      (ev_framing)
  );

endmodule
