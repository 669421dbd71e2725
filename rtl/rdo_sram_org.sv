// ============================================================================
// rdo_sram_org.sv    Original-sample RAM, one 128x64 single-port SRAM
// ============================================================================

module rdo_sram_org (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
