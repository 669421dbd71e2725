# ============================================================================
# tools.mk    Tool commands and recipes for the Makefile
# ============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy sim
EQUIV := eqcheck

# Printed into the content stamps, so a new tool version redoes its steps.
SYNTH_VERSION := $(SYNTH) --version
PNR_VERSION   := $(PNR) --version

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(firstword $(SIM)) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synth_recipe
	rm -f $(SYNTH_DIR)/rdo_top.v
	N_LANES=$(N_LANES) SYNTH_DIR=$(SYNTH_DIR) \
	    $(SYNTH) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-042' $(SYNTH_DIR)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_ENV  = BUILD_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)
PNR_COMMAND = $(LAYOUT_ENV) $(PNR) -exit -no_init -threads 4

# $(1) is a Tcl script of OpenROAD commands, $(2) its log, $(3) more
# environment settings.
define pnr_recipe
	mkdir -p $(dir $(2))
	$(3) $(PNR_COMMAND) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

define sim_recipe
	$(SIM) $(SIM_FILES) --top $(BENCH_TOP) --seed $(SEED) --threads 4 +test=$(TEST)
endef

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder behind build/, with its inputs in in/ below.
EQUIV_DIR = $(realpath build)/ci/eqcheck

EQUIV_LIBS := $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(NLDM)/fakeram_256x64.lib \
              $(NLDM)/fakeram7_128x64.lib

# $(1) is the netlist to prove. Scan outputs leave both sides, since the RTL
# drives them low and the chains drive them in the netlist.
define equiv_recipe
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top rdo_top -G N_LANES=$(N_LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh scripts/drop_ports.tcl $(1) $(EQUIV_DIR)/in/net.v rdo_top scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed 's|@NLDM@|$(NLDM)|g' tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	    || { tail -n 20 run.log; exit 1; }
	grep 'Verdict' $(EQUIV_DIR)/run.log
endef

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

SIM_CHECK = $(SIM) --seed $(SEED) --threads 4 --timescale 1ns/1ps

# Command lines of the checks. $(1) bench top, $(2) sources, $(3) macros to
# define. Netlists run from X with the kit's cell models, without their
# timing.
sim_command         = $(SIM_CHECK) $(2) --top $(1) $(addprefix -D,$(3))
sim_netlist_command = $(SIM_CHECK) -nospecify $(2) --top $(1) $(addprefix -D,$(3))

# $(1) command with its plusargs, $(2) log, $(3) the bench's name in its
# verdict line, $(4) the first line of its table. A run passes only with
# exit 0 and its verdict line.
define check_sim_recipe
	mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 \
	    || { tail -n 30 $(2); echo "$(3): FAIL, see $(2)"; exit 1; }
	sed -n '/^$(4)/,$$p' $(2)
	grep -q '^$(3): PASS' $(2) || { echo "$(3): no verdict in $(2)"; exit 1; }
endef

# $(1) database, $(2) table, $(3) datasheet. The report runs once for each
# corner and mode, and every run adds its rows to the table and leaves its
# figures beside it. The datasheet is written from the figures of all four.
define clock_report_recipe
	mkdir -p $(dir $(2))
	rm -f $(2) $(3) $(basename $(2))_*.data
	status=0; \
	for corner in ss ff; do for mode in func shift; do \
	    log=$(basename $(2))_$${corner}_$${mode}.log; \
	    CLOCK_DB=$(1) CORNER=$$corner MODE=$$mode CLOCK_TABLE=$(2) \
	        CLOCK_DATA=$(basename $(2))_$${corner}_$${mode}.data \
	        $(PNR_COMMAND) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -q '^clock report: \(PASS\|FAIL\) at' $$log \
	        || echo "$$corner $$mode  FAIL  the run ended early, see $$log" >> $(2); \
	done; done; \
	cat $(2); \
	CLOCK_SHEET=$(3) CLOCK_DATA="$(foreach run,ss_func ss_shift ff_func ff_shift,$(basename $(2))_$(run).data)" \
	    tclsh scripts/clock_report.tcl || status=1; \
	exit $$status
endef
