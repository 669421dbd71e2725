// ============================================================================
// rdo_plane_write.sv    Plane ingest, bank port registers and plane banks
// ============================================================================

module rdo_plane_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s_pln_tvalid,
  output logic             s_pln_tready,
  input  logic [511:0]     s_pln_tdata,
  input  logic             s_pln_tlast,
  output logic             pln_done,
  output logic             pln_framing,
  input  logic             pln_release,
  input  logic [18:0]      rd_en,
  input  logic [19*8-1:0]  rd_addr,
  output logic [19*64-1:0] rd_data
);

  localparam int BANKS = 19;
  localparam int SLOTS = 8;
  localparam int BEATS = 608;

  // ==========================================================================
  // Input port register and transfer framing
  // ==========================================================================

  logic       ready;
  logic       dropping;
  logic       loaded;
  logic       framing;
  logic [9:0] beat_count;
  logic       at_last;

  logic accept;
  logic load_accept;
  logic transfer_end;
  logic drop_end;
  logic loaded_next;
  logic dropping_next;

  // Ready is low from the second edge of a core reset, one edge before the
  // registers below take the reset.
  assign s_pln_tready = ready & rst_n;

  assign accept        = s_pln_tvalid & s_pln_tready;
  assign load_accept   = accept & !dropping;
  assign transfer_end  = load_accept & (s_pln_tlast | at_last);
  assign drop_end      = accept & dropping & s_pln_tlast;
  assign loaded_next   = transfer_end | (loaded & !pln_release);
  assign dropping_next = (transfer_end & !s_pln_tlast) | (dropping & !drop_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      dropping   <= 1'b0;
      loaded     <= 1'b0;
      framing    <= 1'b0;
      beat_count <= '0;
      at_last    <= 1'b0;
    end else begin
      ready    <= dropping_next | !loaded_next;
      dropping <= dropping_next;
      loaded   <= loaded_next;

      if (transfer_end) begin
        framing <= s_pln_tlast ^ at_last;
      end else if (pln_release) begin
        framing <= 1'b0;
      end

      if (transfer_end) begin
        beat_count <= '0;
        at_last    <= 1'b0;
      end else if (load_accept) begin
        beat_count <= beat_count + 10'd1;
        at_last    <= (beat_count == 10'(BEATS - 2));
      end
    end
  end

  // Done follows the last beat into the port registers, so a read issued on
  // it cannot take a port register from that beat's writes.
  logic done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= loaded & !pln_release;
    end
  end

  assign pln_done    = done;
  assign pln_framing = framing;

  // ==========================================================================
  // Plane beat register
  // ==========================================================================

  logic         beat_clk;
  logic [511:0] beat;
  logic         beat_valid;
  logic         beat_end;

  rdo_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (ready & !dropping),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= s_pln_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_end   <= 1'b0;
    end else begin
      beat_valid <= load_accept;
      beat_end   <= transfer_end;
    end
  end

  // ==========================================================================
  // Slot-to-bank routing
  // ==========================================================================

  // Bank b takes slot s of beat i when (8 i + s) mod 19 equals b. Each bank
  // keeps its own one-hot slot select, so that no select net reaches all
  // nineteen banks. From beat to beat bank b takes the select of bank b - 8.
  logic [SLOTS-1:0] select [BANKS];
  logic [BANKS-1:0] bank_write;
  logic [63:0]      bank_word [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        select[b] <= (b < SLOTS) ? SLOTS'(1 << b) : '0;
      end else if (beat_valid & beat_end) begin
        select[b] <= (b < SLOTS) ? SLOTS'(1 << b) : '0;
      end else if (beat_valid) begin
        select[b] <= select[(b + BANKS - SLOTS) % BANKS];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = beat_valid & (|select[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_word[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        bank_word[b] = bank_word[b] | ({64{select[b][s]}} & beat[64*s +: 64]);
      end
    end
  end

  // Each bank is written at consecutive addresses from 0 in every CU
  logic [7:0] write_addr [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        write_addr[b] <= '0;
      end else if (beat_valid & beat_end) begin
        write_addr[b] <= '0;
      end else if (bank_write[b]) begin
        write_addr[b] <= write_addr[b] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Bank port registers and banks
  // ==========================================================================

  // A read request from the scheduler wins the port register. Reads and
  // writes of plane banks never meet, because a CU's reads start after its
  // done and the next CU's writes after its release.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        port_ce;
    logic        port_we;
    logic [7:0]  port_addr;
    logic [63:0] port_wd;
    logic        wd_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ce <= 1'b0;
        port_we <= 1'b0;
      end else begin
        port_ce <= rd_en[b] | bank_write[b];
        port_we <= !rd_en[b] & bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rd_en[b]) begin
        port_addr <= rd_addr[8*b +: 8];
      end else if (bank_write[b]) begin
        port_addr <= write_addr[b];
      end
    end

    rdo_clock_gate u_wd_gate (
      .clk     (clk),
      .enable  (bank_write[b]),
      .scan_en (scan_en),
      .gclk    (wd_clk)
    );

    always_ff @(posedge wd_clk) begin
      port_wd <= bank_word[b];
    end

    rdo_sram_bank u_bank (
      .clk  (clk),
      .ce   (port_ce),
      .we   (port_we),
      .addr (port_addr),
      .wd   (port_wd),
      .rd   (rd_data[64*b +: 64])
    );
  end

endmodule
