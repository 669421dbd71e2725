// ============================================================================
// fakeram7_128x64.v    Simulation model of the 128x64 original SRAM
// ============================================================================

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]       rd_out;
  input      [6:0]        addr_in;
  input                   we_in;
  input      [63:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [63:0] mem [0:127];

  // Write replaces the word, read returns the word held before the edge
  always @(posedge clk) begin
    case (ce_in)
      1'b1: begin
        case (we_in)
          1'b1:    mem[addr_in] <= wd_in;
          1'b0:    ;
          default: mem[addr_in] <= {64{1'bx}};
        endcase
        rd_out <= mem[addr_in];
      end
      1'b0: begin
        rd_out <= {64{1'bx}};
      end
      default: begin
        case (we_in)
          1'b0:    ;
          default: mem[addr_in] <= {64{1'bx}};
        endcase
        rd_out <= {64{1'bx}};
      end
    endcase
  end

endmodule
