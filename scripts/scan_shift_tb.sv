// ============================================================================
// scan_shift_tb.sv    Shift test of every scan chain on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // The chain count and the chain on apb_clk come from
  // constraints/scan_chains.tcl, defined on the command line.
  localparam int  CHAINS       = `SCAN_CHAINS;
  localparam int  APB_CHAIN    = `SCAN_APB_CHAIN;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  WALK_BITS    = 32;
  localparam int  WORD_BITS    = 64;
  localparam int  PATTERN_BITS = 2 * WALK_BITS + WORD_BITS;
  localparam int  TAIL_BITS    = 8;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                clk = 1'b0;
  logic                apb_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  logic                s_org_tready;
  logic                s_cand_tready;
  logic                s_pln_tready;
  logic                m_dec_tvalid;
  logic [47:0]         m_dec_tdata;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  rdo_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b0),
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
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks shift at 100 MHz, with apb_clk offset so that no edge of the
  // two coincides.
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD * 0.3);
    forever #(SHIFT_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Chain lengths from the stitching report
  // ==========================================================================

  int    chain_length [CHAINS];
  string chain_clock  [CHAINS];
  int    chain_names  [CHAINS];

  function automatic string strip(string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r")) begin
      last--;
    end
    return line.substr(0, last);
  endfunction

  task automatic read_chains(string path);
    int    file;
    int    line_number = 0;
    int    current = -1;
    string line;
    string clock;
    string name;
    int    index;
    int    length;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open the stitching report %s", path);
    end
    foreach (chain_length[c]) begin
      chain_length[c] = -1;
      chain_names[c]  = 0;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      line = strip(line);
      if ($sscanf(line, "chain %d clock %s length %d", index, clock, length) == 3 &&
          line == $sformatf("chain %0d clock %s length %0d", index, clock, length)) begin
        if (index != current + 1 || index >= CHAINS) begin
          $fatal(1, "scan shift: %s line %0d: chain %0d out of order", path, line_number, index);
        end
        current               = index;
        chain_length[current] = length;
        chain_clock[current]  = clock;
      end else if (current >= 0 && $sscanf(line, "  %s", name) == 1 && line == {"  ", name}) begin
        chain_names[current]++;
      end else begin
        $fatal(1, "scan shift: %s line %0d not understood: '%s'", path, line_number, line);
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] < 1) begin
        $fatal(1, "scan shift: %s has no chain %0d", path, c);
      end
      if (chain_names[c] != chain_length[c]) begin
        $fatal(1, "scan shift: %s lists %0d flops for chain %0d of length %0d",
               path, chain_names[c], c, chain_length[c]);
      end
      if (chain_clock[c] != (c == APB_CHAIN ? "apb_clk" : "clk")) begin
        $fatal(1, "scan shift: chain %0d is on %s", c, chain_clock[c]);
      end
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets a walking one, a random word and a walking zero. Every
  // scan flop drives its successor from QN, so a chain of odd length returns
  // the pattern inverted.
  logic pattern  [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][$];

  function automatic logic pattern_bit(int c, int n);
    return (n < PATTERN_BITS) ? pattern[c][n] : 1'b0;
  endfunction

  task automatic make_patterns();
    logic [WORD_BITS-1:0] word;
    for (int c = 0; c < CHAINS; c++) begin
      word = {$urandom, $urandom};
      for (int k = 0; k < WALK_BITS; k++) begin
        pattern[c][k]                         = (k == 0);
        pattern[c][WALK_BITS + WORD_BITS + k] = (k != 0);
      end
      for (int k = 0; k < WORD_BITS; k++) begin
        pattern[c][WALK_BITS + k] = word[k];
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit n is driven at falling edge n and taken at the next rising edge. A
  // chain of length L returns it at falling edge n+L, read there before the
  // next bit is driven.
  task automatic shift_core(int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (c != APB_CHAIN) begin
          observed[c].push_back(scan_out[c]);
          scan_in[c] = pattern_bit(c, n);
        end
      end
    end
  endtask

  task automatic shift_apb(int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge apb_clk);
      observed[APB_CHAIN].push_back(scan_out[APB_CHAIN]);
      scan_in[APB_CHAIN] = pattern_bit(APB_CHAIN, n);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // Shift count at which the walking one leaves the chain, in either
  // polarity, or -1.
  function automatic int walking_one_at(int c, output logic inverted);
    for (int n = 0; n + WALK_BITS <= observed[c].size(); n++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit found = 1'b1;
        for (int k = 0; k < WALK_BITS; k++) begin
          if (observed[c][n + k] !== (pattern[c][k] ^ polarity[0])) begin
            found = 1'b0;
            break;
          end
        end
        if (found) begin
          inverted = polarity[0];
          return n;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    automatic string path;
    automatic int    core_cycles = 0;
    automatic int    failed = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no stitching report given (+chains=FILE)");
    end
    read_chains(path);
    make_patterns();

    for (int c = 0; c < CHAINS; c++) begin
      if (c != APB_CHAIN && chain_length[c] > core_cycles) begin
        core_cycles = chain_length[c];
      end
    end
    fork
      shift_core(core_cycles + PATTERN_BITS + TAIL_BITS);
      shift_apb(chain_length[APB_CHAIN] + PATTERN_BITS + TAIL_BITS);
    join

    $display("Chain  Clock    Length  Walking one at  Polarity  Mismatches  Result");
    for (int c = 0; c < CHAINS; c++) begin
      automatic int   length     = chain_length[c];
      automatic logic polarity   = length[0];
      automatic int   mismatches = 0;
      automatic int   first_bad  = -1;
      automatic logic inverted;
      automatic int   seen_at    = walking_one_at(c, inverted);
      automatic bit   exact      = seen_at == length && inverted == polarity;

      for (int k = 0; k < PATTERN_BITS; k++) begin
        if (observed[c][length + k] !== (pattern[c][k] ^ polarity)) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = k;
          end
        end
      end
      $display("%s %s %6d  %14d  %s  %10d  %s", pad($sformatf("%0d", c), 6), pad(chain_clock[c], 8),
               length, seen_at, pad(inverted ? "inverted" : "true", 8), mismatches,
               mismatches == 0 && exact ? "PASS" : "FAIL");
      if (mismatches != 0 || !exact) begin
        failed++;
        if (seen_at < 0) begin
          $error("scan shift: chain %0d never returns its walking one", c);
        end else if (!exact) begin
          $error("scan shift: chain %0d returns its walking one after %0d shifts%s, not %0d",
                 c, seen_at, inverted == polarity ? "" : " in the wrong polarity", length);
        end else begin
          $error("scan shift: chain %0d bit %0d after %0d shifts is %b, expected %b", c, first_bad,
                 length + first_bad, observed[c][length + first_bad], pattern[c][first_bad] ^ polarity);
        end
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d bits each after exactly the chain length",
               CHAINS, PATTERN_BITS);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
