// ============================================================================
// rdo_org_path.sv    Original-sample ingest, two-CU RAM and broadcast read
// ============================================================================

module rdo_org_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s_org_tvalid,
  output logic         s_org_tready,
  input  logic [159:0] s_org_tdata,
  input  logic         s_org_tlast,
  output logic         org_done,
  output logic         org_framing,
  input  logic         org_release,
  input  logic         org_rd_en,
  input  logic [5:0]   org_rd_addr,
  output logic [63:0]  org_rd_data
);

  // ==========================================================================
  // Transfer framing and RAM halves
  // ==========================================================================

  logic       ready;
  logic       dropping;
  logic [3:0] row_count;
  logic       write_half;
  logic       read_half;
  logic [1:0] occupied;
  logic [1:0] written;
  logic [1:0] framing;

  logic row_valid;
  logic row_done;
  logic row_end;
  logic row_half;

  logic accept;
  logic load_accept;
  logic at_last;
  logic transfer_end;
  logic drop_end;
  logic row_valid_next;
  logic dropping_next;
  logic write_half_next;
  logic [1:0] occupied_next;

  // Ready is low from the second edge of a core reset, one edge before the
  // registers below take the reset.
  assign s_org_tready = ready & rst_n;

  assign accept          = s_org_tvalid & s_org_tready;
  assign load_accept     = accept & !dropping;
  assign at_last         = &row_count;
  assign transfer_end    = load_accept & (s_org_tlast | at_last);
  assign drop_end        = accept & dropping & s_org_tlast;
  assign row_valid_next  = load_accept | (row_valid & !row_done);
  assign dropping_next   = (transfer_end & !s_org_tlast) | (dropping & !drop_end);
  assign write_half_next = write_half ^ transfer_end;

  always_comb begin
    occupied_next = occupied;
    if (org_release) begin
      occupied_next[read_half] = 1'b0;
    end
    if (transfer_end) begin
      occupied_next[write_half] = 1'b1;
    end
  end

  // A half is taken from the end of its CU's transfer until that CU's
  // release. The RAM holds two CUs, so a third waits here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      dropping   <= 1'b0;
      row_count  <= '0;
      write_half <= 1'b0;
      read_half  <= 1'b0;
      occupied   <= '0;
    end else begin
      ready      <= dropping_next | (!row_valid_next & !occupied_next[write_half_next]);
      dropping   <= dropping_next;
      write_half <= write_half_next;
      read_half  <= read_half ^ org_release;
      occupied   <= occupied_next;

      if (transfer_end) begin
        row_count <= '0;
      end else if (load_accept) begin
        row_count <= row_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      framing <= '0;
    end else begin
      if (org_release) begin
        written[read_half] <= 1'b0;
        framing[read_half] <= 1'b0;
      end
      if (row_done & row_end) begin
        written[row_half] <= 1'b1;
      end
      if (transfer_end) begin
        framing[write_half] <= s_org_tlast ^ at_last;
      end
    end
  end

  assign org_done    = written[read_half];
  assign org_framing = framing[read_half];

  // ==========================================================================
  // Row register
  // ==========================================================================

  // One row at a time is split into four words. The register loads on every
  // cycle with ready high, which is only when it is empty.
  logic         row_clk;
  logic [159:0] row_data;
  logic [3:0]   row_index;
  logic [1:0]   word_index;
  logic         write_go;

  rdo_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (ready & !dropping),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data  <= s_org_tdata;
    row_index <= row_count;
    row_half  <= write_half;
    row_end   <= s_org_tlast | at_last;
  end

  assign write_go = row_valid & !org_rd_en;
  assign row_done = write_go & (&word_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid  <= 1'b0;
      word_index <= '0;
    end else begin
      row_valid <= row_valid_next;
      if (write_go) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // Word g holds samples 4g to 4g+3 in 16-bit containers
  logic [63:0] row_word;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      row_word[16*q +: 16] = {6'd0, row_data[40*word_index + 10*q +: 10]};
    end
  end

  // ==========================================================================
  // RAM port register and RAM
  // ==========================================================================

  // Reads win the port register. Writes take the cycles without a read,
  // one in five during a batch.
  logic        port_ce;
  logic        port_we;
  logic [6:0]  port_addr;
  logic [63:0] port_wd;
  logic        wd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= org_rd_en | row_valid;
      port_we <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (org_rd_en) begin
      port_addr <= {read_half, org_rd_addr};
    end else if (row_valid) begin
      port_addr <= {row_half, row_index, word_index};
    end
  end

  rdo_clock_gate u_wd_gate (
    .clk     (clk),
    .enable  (row_valid),
    .scan_en (scan_en),
    .gclk    (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    port_wd <= row_word;
  end

  rdo_sram_org u_ram (
    .clk  (clk),
    .ce   (port_ce),
    .we   (port_we),
    .addr (port_addr),
    .wd   (port_wd),
    .rd   (org_rd_data)
  );

endmodule
