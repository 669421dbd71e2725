rtl/rdo_sync.sv
rtl/rdo_reset_sync.sv
rtl/rdo_clock_gate.sv
rtl/rdo_sram_bank.sv
rtl/rdo_sram_org.sv
rtl/rdo_cfg_cdc.sv
rtl/rdo_apb_regs.sv
rtl/rdo_plane_write.sv
rtl/rdo_org_path.sv
rtl/rdo_rate.sv
rtl/rdo_cand_ingest.sv
rtl/rdo_scheduler.sv
rtl/rdo_read_xbar.sv
rtl/rdo_lane.sv
rtl/rdo_arbiter.sv
rtl/rdo_top.sv
sim/fakeram_256x64.v
sim/fakeram7_128x64.v
sim/ICGx1_ASAP7_75t_L.v
model/rdo_model.sv
tests/cases/rdo_cases.sv
tb/rdo_tb_pkg.sv
tb/rdo_tb.sv
tb/rdo_gate_watch.sv
