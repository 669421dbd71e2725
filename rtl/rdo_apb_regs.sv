// ============================================================================
// rdo_apb_regs.sv    APB slave, configuration registers and counter reads
// ============================================================================

module rdo_apb_regs #(
  parameter int N_LANES = 8
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic        cfg_merge_en,
  output logic [3:0]  cfg_amvr_en,
  output logic [2:0]  cfg_max_merge,
  output logic [15:0] cfg_lambda,
  input  logic        ev_decision,
  input  logic [4:0]  ev_skipped,
  input  logic        ev_conflict,
  input  logic        ev_framing
);

  // Word offsets of apb_paddr[11:2]
  localparam logic [9:0] CTRL            = 10'h000;
  localparam logic [9:0] LAMBDA          = 10'h001;
  localparam logic [9:0] INFO            = 10'h002;
  localparam logic [9:0] CU_COUNT        = 10'h004;
  localparam logic [9:0] SKIP_COUNT      = 10'h005;
  localparam logic [9:0] CONFLICT_COUNT  = 10'h006;
  localparam logic [9:0] FRAME_ERR_COUNT = 10'h007;

  // ==========================================================================
  // Bus input registers
  // ==========================================================================

  // The bus is sampled without reset, so an access phase that is on the bus
  // when the reset ends is seen in the first cycle after it.
  logic        bus_select;
  logic        bus_enable;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [15:0] bus_data;

  always_ff @(posedge apb_clk) begin
    bus_select  <= apb_psel;
    bus_enable  <= apb_penable;
    bus_write   <= apb_pwrite;
    bus_address <= apb_paddr[11:2];
    bus_data    <= apb_pwdata[15:0];
  end

  // Byte address bits and the upper write data hold no register field
  logic unused_bits;

  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:16]};

  // ==========================================================================
  // Access phase and decode
  // ==========================================================================

  // A setup phase in the registers means this cycle is the first access
  // cycle. An access phase that did not end keeps the transfer open.
  logic ready_last;
  logic first_cycle;
  logic in_access;

  assign first_cycle = bus_select & !bus_enable;
  assign in_access   = first_cycle | (bus_select & bus_enable & !ready_last);

  logic is_ctrl;
  logic is_lambda;
  logic is_info;
  logic is_counter;
  logic counter_read;
  logic bad_max_merge;
  logic core_alive;
  logic core_down;
  logic [1:0] alive_settle;
  logic counter_fresh;
  logic error;
  logic write_ok;

  assign is_ctrl       = (bus_address == CTRL);
  assign is_lambda     = (bus_address == LAMBDA);
  assign is_info       = (bus_address == INFO);
  assign is_counter    = (bus_address[9:2] == 8'h01);
  assign counter_read  = is_counter & !bus_write;
  assign bad_max_merge = (bus_data[10:8] == 3'd0) | (bus_data[10:8] == 3'd7);

  always_comb begin
    error = 1'b0;
    if (!(is_ctrl | is_lambda | is_info | is_counter)) begin
      error = 1'b1;
    end
    if (bus_write & (is_info | is_counter)) begin
      error = 1'b1;
    end
    if (bus_write & is_ctrl & bad_max_merge) begin
      error = 1'b1;
    end
    if (counter_read & core_down) begin
      error = 1'b1;
    end
  end

  // The alive synchronizer reads 0 for two edges after an APB reset, which
  // says nothing about the core, so counter reads wait until it has settled.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      alive_settle <= 2'b00;
    end else begin
      alive_settle <= {alive_settle[0], 1'b1};
    end
  end

  assign core_down = alive_settle[1] & !core_alive;

  // Ready and error are low from the second edge of an APB reset. The fresh
  // flag of the previous counter read is still set in the first access cycle.
  logic counter_ready;

  assign counter_ready = counter_fresh & !first_cycle;
  assign apb_pready    = apb_rst_n & in_access & (!counter_read | counter_ready | core_down);
  assign apb_pslverr = apb_pready & error;
  assign write_ok    = apb_pready & bus_write & !error;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= apb_pready;
    end
  end

  // ==========================================================================
  // CTRL and LAMBDA
  // ==========================================================================

  logic        merge_en;
  logic [3:0]  amvr_en;
  logic [2:0]  max_merge;
  logic [15:0] lambda;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      merge_en  <= 1'b1;
      amvr_en   <= 4'hF;
      max_merge <= 3'd6;
      lambda    <= 16'h0100;
    end else begin
      if (write_ok & is_ctrl) begin
        merge_en  <= bus_data[0];
        amvr_en   <= bus_data[4:1];
        max_merge <= bus_data[10:8];
      end
      if (write_ok & is_lambda) begin
        lambda <= bus_data[15:0];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [63:0] counter_hold;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (bus_address)
      CTRL:            read_value = {21'd0, max_merge, 3'd0, amvr_en, merge_en};
      LAMBDA:          read_value = {16'd0, lambda};
      INFO:            read_value = 32'(N_LANES);
      CU_COUNT:        read_value = {16'd0, counter_hold[15:0]};
      SKIP_COUNT:      read_value = {16'd0, counter_hold[31:16]};
      CONFLICT_COUNT:  read_value = {16'd0, counter_hold[47:32]};
      FRAME_ERR_COUNT: read_value = {16'd0, counter_hold[63:48]};
      default:         read_value = '0;
    endcase
  end

  assign apb_prdata = (bus_write | error) ? 32'd0 : read_value;

  // ==========================================================================
  // Crossing to the core
  // ==========================================================================

  logic [23:0] cfg_snapshot;

  rdo_cfg_cdc u_cdc (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_config         ({max_merge, amvr_en, merge_en, lambda}),
    .counter_read_start (first_cycle & counter_read),
    .counter_fresh      (counter_fresh),
    .counter_hold       (counter_hold),
    .core_alive         (core_alive),
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_snapshot       (cfg_snapshot),
    .ev_decision        (ev_decision),
    .ev_skipped         (ev_skipped),
    .ev_conflict        (ev_conflict),
    .ev_framing         (ev_framing)
  );

  assign cfg_max_merge = cfg_snapshot[23:21];
  assign cfg_amvr_en   = cfg_snapshot[20:17];
  assign cfg_merge_en  = cfg_snapshot[16];
  assign cfg_lambda    = cfg_snapshot[15:0];

endmodule
