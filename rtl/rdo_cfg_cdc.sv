// ============================================================================
// rdo_cfg_cdc.sv    Configuration snapshot and counter copy crossing
// ============================================================================

module rdo_cfg_cdc (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [23:0] apb_config,
  input  logic        counter_read_start,
  output logic        counter_fresh,
  output logic [63:0] counter_hold,
  output logic        core_alive,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic [23:0] cfg_snapshot,
  input  logic        ev_decision,
  input  logic [4:0]  ev_skipped,
  input  logic        ev_conflict,
  input  logic        ev_framing
);

  // The request, acknowledge and alive flags are flop outputs that enter
  // rdo_sync directly. The held copies change only while the other side
  // ignores them, so each crosses as a plain flop-to-flop path under the
  // 1.0 ns bound, with only the capture enable in between.
  logic        request;
  logic        acknowledge;
  logic        alive;
  logic [23:0] config_hold;
  logic [63:0] counter_copy;

  // ==========================================================================
  // APB side: four-phase request
  // ==========================================================================

  logic ack_seen;
  logic raise;
  logic capture;
  logic drop;
  logic request_rose;
  logic armed;

  rdo_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  rdo_sync u_alive_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (alive),
    .q     (core_alive)
  );

  // A request in flight while the core is in reset is dropped, so the core
  // only takes copies made after its reset ended.
  assign raise   = !request & !ack_seen & core_alive;
  assign capture = request & ack_seen & core_alive;
  assign drop    = request & (ack_seen | !core_alive);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request      <= 1'b0;
      request_rose <= 1'b0;
    end else begin
      request      <= raise | (request & !drop);
      request_rose <= raise;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (raise) begin
      config_hold <= apb_config;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (capture) begin
      counter_hold <= counter_copy;
    end
  end

  // Counter reads wait for a copy whose request rose after the access began
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      armed         <= 1'b0;
      counter_fresh <= 1'b0;
    end else if (counter_read_start) begin
      armed         <= !request | request_rose | capture;
      counter_fresh <= 1'b0;
    end else if (capture) begin
      armed         <= 1'b1;
      counter_fresh <= counter_fresh | armed;
    end
  end

  // ==========================================================================
  // Core side: acknowledge, snapshot and counters
  // ==========================================================================

  logic request_seen;
  logic take;

  rdo_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      alive       <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      alive       <= 1'b1;
      cfg_valid   <= cfg_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_snapshot <= config_hold;
    end
  end

  // Event register
  logic       decision_event;
  logic [4:0] skipped_event;
  logic       conflict_event;
  logic       framing_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_event <= 1'b0;
      skipped_event  <= '0;
      conflict_event <= 1'b0;
      framing_event  <= 1'b0;
    end else begin
      decision_event <= ev_decision;
      skipped_event  <= ev_decision ? ev_skipped : 5'd0;
      conflict_event <= ev_decision & ev_conflict;
      framing_event  <= ev_decision & ev_framing;
    end
  end

  // Counters, wrapping at 16 bits
  logic [15:0] cu_count;
  logic [15:0] skip_count;
  logic [15:0] conflict_count;
  logic [15:0] frame_error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_count          <= '0;
      skip_count        <= '0;
      conflict_count    <= '0;
      frame_error_count <= '0;
    end else begin
      cu_count          <= cu_count + 16'(decision_event);
      skip_count        <= skip_count + 16'(skipped_event);
      conflict_count    <= conflict_count + 16'(conflict_event);
      frame_error_count <= frame_error_count + 16'(framing_event);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      counter_copy <= {frame_error_count, conflict_count, skip_count, cu_count};
    end
  end

endmodule
