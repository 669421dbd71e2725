// ============================================================================
// rdo_reset_sync.sv    Two-flop synchronizer for an asynchronous reset
// ============================================================================

module rdo_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // No ASAP7 scan flop has an asynchronous reset, so the level is sampled
  // like any other asynchronous input and the domain resets synchronously.
  logic meta;

  always_ff @(posedge clk) begin
    meta       <= rst_async_n;
    rst_sync_n <= meta;
  end

endmodule
