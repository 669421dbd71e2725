// ============================================================================
// rdo_read_xbar.sv    Bank read crossbar and original broadcast
// ============================================================================

module rdo_read_xbar #(
  parameter int N_LANES = 8
) (
  input  logic                  clk,
  // Bits 2:0 of a plane sample cannot change its rounded prediction
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19*64-1:0]      bank_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // Only the low ten bits of each original container are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           org_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  batch_start,
  input  logic [N_LANES*5-1:0]  lane_bank,
  output logic [N_LANES*52-1:0] lane_plane_word,
  output logic [47:0]           org_hadamard
);

  localparam int BANKS = 19;

  // ==========================================================================
  // Bank selection
  // ==========================================================================

  // The bank number is held from batch_start and decoded in the next cycle, so
  // the select of a batch covers its read data in cycles 2 to 81 and changes
  // only after the last word of the previous batch has passed.
  logic [N_LANES*5-1:0] bank_hold;
  logic [BANKS-1:0]     bank_select [N_LANES];

  always_ff @(posedge clk) begin
    if (batch_start) begin
      bank_hold <= lane_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_select[lane][bank] <= (bank_hold[5*lane +: 5] == 5'(bank));
      end
    end
  end

  // Bits 15:3 of each sample, one-hot AND-OR per lane
  logic [51:0] bank_word [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int q = 0; q < 4; q++) begin
        bank_word[bank][13*q +: 13] = bank_rd_data[64*bank + 16*q + 3 +: 13];
      end
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_plane_word[52*lane +: 52] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_plane_word[52*lane +: 52] |= bank_word[bank] & {52{bank_select[lane][bank]}};
      end
    end
  end

  // ==========================================================================
  // Original samples
  // ==========================================================================

  logic [9:0] org_sample [4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      org_sample[q] <= org_rd_data[16*q +: 10];
    end
  end

  // Horizontal transform, shared by all lanes. Coefficient 0 lies in 0 to
  // 4,092 and the others in -2,046 to 2,046, so each fits 12 bits.
  logic signed [12:0] org_value [4];
  logic signed [12:0] org_coef [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      org_value[q] = signed'({3'b000, org_sample[q]});
    end
    org_coef[0] = org_value[0] + org_value[1] + org_value[2] + org_value[3];
    org_coef[1] = org_value[0] - org_value[1] + org_value[2] - org_value[3];
    org_coef[2] = org_value[0] + org_value[1] - org_value[2] - org_value[3];
    org_coef[3] = org_value[0] - org_value[1] - org_value[2] + org_value[3];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      org_hadamard[12*k +: 12] <= org_coef[k][11:0];
    end
  end

endmodule
