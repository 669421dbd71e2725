// ============================================================================
// reset_x_tb.sv    Known control outputs after reset from all-X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD     = 1.0;
  localparam real APB_PERIOD     = 10.0;
  localparam real APB_OFFSET     = 3.3;
  localparam real RESET_LENGTH   = 50.0;
  localparam real RUN_AFTER      = 2000.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Every register starts unknown. Only the ports are driven, to their idle
  // values, from time 0.
  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         s_org_tready;
  logic         s_cand_tready;
  logic         s_pln_tready;
  logic         m_dec_tvalid;
  logic [47:0]  m_dec_tdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  rdo_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_org_tvalid  (1'b0),
    .s_org_tready  (s_org_tready),
    .s_org_tdata   (160'd0),
    .s_org_tlast   (1'b0),
    .s_cand_tvalid (1'b0),
    .s_cand_tready (s_cand_tready),
    .s_cand_tdata  (64'd0),
    .s_cand_tlast  (1'b0),
    .s_pln_tvalid  (1'b0),
    .s_pln_tready  (s_pln_tready),
    .s_pln_tdata   (512'd0),
    .s_pln_tlast   (1'b0),
    .m_dec_tvalid  (m_dec_tvalid),
    .m_dec_tready  (1'b0),
    .m_dec_tdata   (m_dec_tdata),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int OUTPUTS = 7;

  string output_name [OUTPUTS] = '{"s_org_tready", "s_cand_tready", "s_pln_tready",
                                   "m_dec_tvalid", "m_dec_tdata", "apb_pready", "apb_pslverr"};
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  real   first_high    [OUTPUTS];
  bit    checking = 1'b0;

  // Index 4 is m_dec_tdata, which counts only while m_dec_tvalid is high.
  function automatic logic output_value(int i);
    case (i)
      0: return s_org_tready;
      1: return s_cand_tready;
      2: return s_pln_tready;
      3: return m_dec_tvalid;
      4: return (m_dec_tvalid === 1'b1) ? ^m_dec_tdata : 1'b0;
      5: return apb_pready;
      6: return apb_pslverr;
      default: return 1'bx;
    endcase
  endfunction

  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      logic value = output_value(i);
      if ($isunknown(value)) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_count[i]++;
      end else if (value === 1'b1 && first_high[i] < 0) begin
        first_high[i] = $realtime;
      end
    end
  endtask

  // Outputs are read on both edges of both clocks, and whenever they change.
  always @(clk or apb_clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(s_org_tready or s_cand_tready or s_pln_tready or m_dec_tvalid or m_dec_tdata or
           apb_pready or apb_pslverr) begin
    if (checking) begin
      #0 sample();
    end
  end

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic string time_text(real at);
    return (at < 0.0) ? "-" : $sformatf("%.1f", at);
  endfunction

  initial begin
    automatic int failed = 0;

    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1.0;
      first_high[i]    = -1.0;
    end

    // Both resets are held for exactly their minimum length with both
    // clocks running, then released together.
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    checking  = 1'b1;
    sample();

    #(RUN_AFTER);
    checking = 1'b0;

    $display("Output          Unknown samples  First unknown ns  First high ns");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s %15d  %16s  %13s", pad(output_name[i], 15), unknown_count[i],
               time_text(first_unknown[i]), time_text(first_high[i]));
      if (unknown_count[i] != 0) begin
        failed++;
        $error("reset X: %s unknown at %.1f ns, after both resets held %.0f ns", output_name[i],
               first_unknown[i], RESET_LENGTH);
      end
    end

    if (failed == 0) begin
      $display("reset X: PASS, %0d control outputs known from %.0f ns to %.0f ns",
               OUTPUTS, RESET_LENGTH, RESET_LENGTH + RUN_AFTER);
    end else begin
      $display("reset X: FAIL, %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
