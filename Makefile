# ============================================================================
# Makefile    Build, checks and sign-off of rdo_top
# ============================================================================

SHELL := /bin/bash

N_LANES   ?= 8
TEST      ?= workload
SEED      ?= 1

SYNTH_DIR ?= build/synth
FLOW_DIR  ?= build/flow
CI_DIR    ?= build/ci

NETLIST   := $(SYNTH_DIR)/rdo_top.v
SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
CONFIG    := signoff/rdo_top.toml

include tools/tools.mk

.DEFAULT_GOAL := all

.PHONY: all synth sim ci signoff picture clean FORCE
.DELETE_ON_ERROR:

all: groute

# ----------------------------------------------------------------------------
# Sources from design.json
# ----------------------------------------------------------------------------

DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')

RTL_FILES   := $(call design_field,d["files"])
RTL_DIR     := $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
BENCH_FILES := $(call design_field,d["bench"]["files"])
BENCH_TOP   := $(call design_field,[d["bench"]["top"]])
SIM_FILES    = $(RTL_FILES) $(wildcard sim/*.v) $(BENCH_FILES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a step's inputs, its settings and the tool's
# version. It is rewritten only when these change, so its date, and with it
# the step, moves with the content of the inputs and not with their dates.
# $(1) files, $(2) settings, $(3) a command that prints the tool's version.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); $(3); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/synth.sha256: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) constraints/clock_margins.tcl constraints/scan_chains.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),N_LANES=$(N_LANES),$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/synth.sha256
	$(synth_recipe)

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Every stage reads the database of the one before and writes its own .odb
# and .def. $(1) stage, $(2) its database, $(3) the file it starts from,
# $(4) the other files it reads: flow scripts and constraints.
define layout_stage
$(FLOW_DIR)/$(1).sha256: $(3) flow/$(1).tcl flow/settings.tcl constraints/scan_chains.tcl constraints/clock_margins.tcl tools/layout_hooks.tcl $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),,$$(PNR_VERSION))

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(1).sha256
	rm -f $(FLOW_DIR)/$(2).*
	$$(call pnr_recipe,flow/$(1).tcl,$(FLOW_DIR)/$(1).log)

$(FLOW_DIR)/$(2).def: $(FLOW_DIR)/$(2).odb

$(1): $(FLOW_DIR)/$(2).odb
.PHONY: $(1)
endef

$(eval $(call layout_stage,floorplan,2_floorplan,$(NETLIST),flow/pdn.tcl flow/pins.tcl))
$(eval $(call layout_stage,place,3_place,$(FLOW_DIR)/2_floorplan.odb,$(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,groute,4_groute,$(FLOW_DIR)/3_place.odb,$(SDC_FUNC)))
$(eval $(call layout_stage,cts,4_cts,$(FLOW_DIR)/3_place.odb,$(SDC_FUNC) $(SDC_SHIFT) flow/scan_order.tcl))
$(eval $(call layout_stage,route,5_route,$(FLOW_DIR)/4_cts.odb,$(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,eco,5_eco,$(FLOW_DIR)/5_route.odb,$(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,final,6_final,$(FLOW_DIR)/5_eco.odb,$(SDC_FUNC) $(SDC_SHIFT)))

# The placement stage also writes the netlist of the stitched design and
# its chains, the clock-tree stage the chains in their new order, and the
# final stage the routed netlist and its parasitics.
$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/reports/4_cts_scan_chains.txt: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb

# The final layout: the DEF with the kit's cell layouts. The SRAM macros
# have no layout in the kit and stay empty, as abstracts.
PYTHON_EXE ?= python3
ASAP7      := $(FLOW_HOME)/platforms/asap7
GDS_LEFS   := $(addprefix $(ASAP7)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef)
GDS_CELLS  := $(addprefix $(ASAP7)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/merge_gds.py
	rm -f $@
	$(PYTHON_EXE) flow/merge_gds.py $< $@ $(ASAP7)/KLayout/asap7.lyt --lef $(GDS_LEFS) \
	    --cells $(GDS_CELLS) --abstract fakeram_256x64 fakeram7_128x64 > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/6_final.gds
.PHONY: gds

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

sim:
	$(sim_recipe)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-bench ci-equiv ci-early ci-floorplan ci-floorplan-bad

ci: tools-present ci-bench check-lane-clock-bad skip-rule-mutants rounding-mutants place ci-equiv ci-early ci-floorplan ci-floorplan-bad
	@echo "ci: all checks passed"

ci-bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_bench

ci-equiv: $(FLOW_DIR)/3_place.v $(NETLIST)
	$(call equiv_recipe,$(FLOW_DIR)/3_place.v)

ci-early: $(FLOW_DIR)/3_place.def
	signoff run $(CONFIG) -j 4 --early $(FLOW_DIR)/3_place.def --out $(CI_DIR)/signoff_early

ci-floorplan: $(FLOW_DIR)/3_place.odb scripts/check_floorplan.tcl
	$(call pnr_recipe,scripts/check_floorplan.tcl,$(CI_DIR)/check_floorplan.log,STAGE=3_place)
	sed -n '/^Floorplan and scan/,$$p' $(CI_DIR)/check_floorplan.log

# The check must fail on a placed design that a deliberate fault has spoiled.
ci-floorplan-bad: $(FLOW_DIR)/3_place.odb scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl
	mkdir -p $(CI_DIR)
	if STAGE=3_place FAULTS=tests/cases/floorplan_faults.tcl $(PNR_COMMAND) \
	    scripts/check_floorplan.tcl > $(CI_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "ci-floorplan-bad: the check passed a spoiled design"; exit 1; fi
	grep -q 'FAIL  pins' $(CI_DIR)/check_floorplan_bad.log
	grep -q 'FAIL  macros' $(CI_DIR)/check_floorplan_bad.log
	grep -q 'FAIL  utilization' $(CI_DIR)/check_floorplan_bad.log
	@echo "ci-floorplan-bad: the check failed on the spoiled design, as it must"

# ----------------------------------------------------------------------------
# Sign-off and pictures
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The project's own checks,
# the hand-off views with their checks, and then every check on its bad
# input follow the sign-off command on the final layout, also when it
# fails. The target fails if any of them does. They run in one make call
# with -k, so that a failed check stops only the targets that need it and
# no check runs twice.
SIGNOFF_OUT  := build/signoff/$(notdir $(basename $(CONFIG)))
FINAL_INPUTS  = CLOCK_DB=$(FLOW_DIR)/6_final.odb CELL_DB=$(FLOW_DIR)/6_final.odb \
                SCAN_NETLIST=$(FLOW_DIR)/6_final.v SCAN_CHAINS=$(FLOW_DIR)/reports/4_cts_scan_chains.txt \
                SIGNOFF_RUN=$(SIGNOFF_OUT)

signoff: $(NETLIST) $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds power-sources
	status=0; \
	signoff run $(CONFIG) -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks check-sram-hold measure scan-wirelength hold-correlation-route views check-views check-bad views-bad \
	    $(FINAL_INPUTS) || status=1; \
	exit $$status

# The IR feed points are generated from the final DEF. Sign-off reads the
# committed copy, which must equal the one generated here.
POWER_SOURCES := signoff/rdo_top.power.toml

power-sources: $(FLOW_DIR)/6_final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< $(FLOW_DIR)/rdo_top.power.toml
	cmp $(FLOW_DIR)/rdo_top.power.toml $(POWER_SOURCES) \
	    || { echo "power-sources: $(POWER_SOURCES) differs from the one generated from $<"; exit 1; }
.PHONY: power-sources

# Sensitivity of the IR drop to the feed: the same run of the power and IR
# checks with every other column of bump sites left out. Outside sign-off.
COARSE_DIR := $(FLOW_DIR)/coarse_feed

ir-coarse-feed: $(FLOW_DIR)/6_final.def scripts/bump_sources.py
	mkdir -p $(COARSE_DIR)
	python3 scripts/bump_sources.py $< $(COARSE_DIR)/rdo_top.power.toml --every-other-column
	sed 's|"$(POWER_SOURCES)"|"$(COARSE_DIR)/rdo_top.power.toml"|' $(CONFIG) > $(COARSE_DIR)/rdo_top.toml
	grep -q '$(COARSE_DIR)/rdo_top.power.toml' $(COARSE_DIR)/rdo_top.toml
	signoff run $(COARSE_DIR)/rdo_top.toml -j 4 --only power,ir --out $(COARSE_DIR)/signoff
.PHONY: ir-coarse-feed

PICTURE_STAGE ?= 3_place

picture: $(FLOW_DIR)/$(PICTURE_STAGE).def
	BUILD_DIR=$(FLOW_DIR) PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CI_DIR)

# ============================================================================
# Hand-off views
# ============================================================================

# Views of the final layout for chip integration. The router writes the
# layout, netlists, parasitics and abstract, and a timing model for each
# corner in a session of its own. OpenROAD writes the stand-alone
# constraints, because it times a budget with a reference pin as sign-off
# does. SIGNOFF_RUN=DIR compares the constraints with that sign-off run's
# slacks too, on its own netlist and parasitics.

VIEWS_DIR      = $(FLOW_DIR)/views
VIEW_WORK_DIR  = $(FLOW_DIR)/views_work
VIEW_CHECK_DIR = $(CHECK_DIR)/views
VIEW_BAD_DIR   = $(CHECK_DIR)/views_bad
VIEW_CORNERS  := ss ff
VIEW_MODES    := func shift
SRAM_MASTERS  := fakeram_256x64 fakeram7_128x64
SIGNOFF_RUN   ?=
OPENROAD       = BUILD_DIR=$(FLOW_DIR) openroad -no_splash -no_init -exit -threads 4

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,rdo_top.gds rdo_top.lef rdo_top.v rdo_top.pg.v \
             $(foreach corner,$(VIEW_CORNERS),rdo_top_$(corner).spef rdo_top_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),rdo_top_$(mode).sdc) rdo_top_func_model.sdc rdo_top_spares.txt)

VIEW_SPEF_CHECKS    := $(addprefix check-views-spef-,$(VIEW_CORNERS))
VIEW_LIBERTY_CHECKS := $(addprefix check-views-liberty-,$(VIEW_CORNERS))
VIEW_SDC_CHECKS     := $(foreach mode,$(VIEW_MODES),$(addprefix check-views-sdc-$(mode)-,$(VIEW_CORNERS)))

.PHONY: views check-views check-views-gds check-views-lef check-views-netlist
.PHONY: check-views-spef check-views-liberty check-views-sdc
.PHONY: $(VIEW_SPEF_CHECKS) $(VIEW_LIBERTY_CHECKS) $(VIEW_SDC_CHECKS)
.PHONY: views-bad views-bad-gds views-bad-lef views-bad-netlist views-bad-spef
.PHONY: views-bad-liberty views-bad-sdc

views: $(VIEW_FILES)

# The abstract is written last, so it stands for all that the session writes.
$(VIEWS_DIR)/rdo_top.lef: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds \
        flow/views.tcl flow/settings.tcl tools/layout_hooks.tcl
	rm -rf $(VIEWS_DIR) $(VIEW_WORK_DIR)
	mkdir -p $(VIEWS_DIR)
	$(call pnr_recipe,flow/views.tcl,$(VIEW_WORK_DIR)/views.log)

$(VIEWS_DIR)/rdo_top.gds $(VIEWS_DIR)/rdo_top.v $(VIEWS_DIR)/rdo_top.pg.v \
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rdo_top_$(corner).spef): $(VIEWS_DIR)/rdo_top.lef

# Spare gates, flops and tie cells for ECOs at the top level: name, master,
# lower-left corner in um and DEF orientation. The list is written only when
# the spare check passes.
$(VIEWS_DIR)/rdo_top_spares.txt: $(VIEWS_DIR)/rdo_top.lef $(FLOW_DIR)/6_final.odb \
        scripts/check_spares.tcl flow/settings.tcl
	$(call pnr_recipe,scripts/check_spares.tcl,$(VIEW_WORK_DIR)/spares.log,SPARE_DB=$(FLOW_DIR)/6_final.odb SPARE_LIST=$@)

$(VIEW_WORK_DIR)/arrivals_%.txt: $(VIEWS_DIR)/rdo_top.lef flow/views_sdc.tcl $(SDC_FUNC)
	mkdir -p $(VIEW_WORK_DIR)
	STEP=arrivals CORNER=$* $(if $(SIGNOFF_RUN),ARRIVAL_NETLIST=$(SIGNOFF_RUN)/layout/final.v \
	    ARRIVAL_SPEF=$(SIGNOFF_RUN)/parasitics/$(shell echo $* | tr a-z A-Z).spef) \
	    $(OPENROAD) flow/views_sdc.tcl > $(VIEW_WORK_DIR)/arrivals_$*.log 2>&1 \
	    || { tail -n 20 $(VIEW_WORK_DIR)/arrivals_$*.log; exit 1; }

# The model constraints are written last.
$(VIEWS_DIR)/rdo_top_func_model.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK_DIR)/arrivals_$(corner).txt) \
        flow/views_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) constraints/scan_chains.tcl constraints/clock_margins.tcl
	STEP=write $(OPENROAD) flow/views_sdc.tcl > $(VIEW_WORK_DIR)/sdc.log 2>&1 \
	    || { tail -n 20 $(VIEW_WORK_DIR)/sdc.log; exit 1; }
	grep '^Reference' $(VIEW_WORK_DIR)/sdc.log

$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/rdo_top_$(mode).sdc): $(VIEWS_DIR)/rdo_top_func_model.sdc

$(VIEWS_DIR)/rdo_top_%.lib: $(VIEWS_DIR)/rdo_top_func_model.sdc $(VIEWS_DIR)/rdo_top_%.spef flow/views_liberty.tcl
	$(call pnr_recipe,flow/views_liberty.tcl,$(VIEW_WORK_DIR)/liberty_$*.log,CORNER=$*)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# $(1) command, $(2) log, $(3) the first line of its report. A check passes
# only with exit 0 and its PASS verdict line.
define view_check
	mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1; status=$$?; \
	sed -n '/^$(3)/,$$p' $(2); \
	grep -q '^$(3)' $(2) || tail -n 20 $(2); \
	[ $$status -eq 0 ] && grep -q 'view.*: PASS$$' $(2)
endef

check-views: check-views-gds check-views-lef check-views-netlist check-views-spef \
        check-views-liberty check-views-sdc
	@echo "check-views: every view passed its check"

check-views-gds: views scripts/check_views_gds.py
	$(call view_check,$(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS_DIR)/rdo_top.gds \
	    $(FLOW_DIR)/6_final.def --black-boxes $(SRAM_MASTERS),$(VIEW_CHECK_DIR)/gds.log,Layout )

check-views-lef: views scripts/check_views_lef.tcl
	$(call view_check,VIEWS_DIR=$(VIEWS_DIR) $(PNR_COMMAND) scripts/check_views_lef.tcl,$(VIEW_CHECK_DIR)/lef.log,Abstract )

check-views-netlist: views scripts/check_views_netlist.tcl
	$(call view_check,BUILD_DIR=$(FLOW_DIR) tclsh scripts/check_views_netlist.tcl \
	    $(VIEWS_DIR)/rdo_top.v $(VIEWS_DIR)/rdo_top.pg.v,$(VIEW_CHECK_DIR)/netlist.log,Supply netlist)

check-views-spef: $(VIEW_SPEF_CHECKS)

$(VIEW_SPEF_CHECKS): check-views-spef-%: views scripts/check_views_spef.tcl
	$(call view_check,VIEWS_DIR=$(VIEWS_DIR) CORNER=$* $(PNR_COMMAND) scripts/check_views_spef.tcl,$(VIEW_CHECK_DIR)/spef_$*.log,Parasitics )

# The flat layout's port slacks first, then the model's against them.
check-views-liberty: $(VIEW_LIBERTY_CHECKS)

$(VIEW_LIBERTY_CHECKS): check-views-liberty-%: views scripts/check_views_liberty.tcl
	$(call pnr_recipe,scripts/check_views_liberty.tcl,$(VIEW_CHECK_DIR)/liberty_flat_$*.log,VIEWS_DIR=$(VIEWS_DIR) CORNER=$* ROLE=flat PORT_TABLE=$(VIEW_CHECK_DIR)/liberty_ports_$*.txt)
	$(call view_check,VIEWS_DIR=$(VIEWS_DIR) CORNER=$* ROLE=model PORT_TABLE=$(VIEW_CHECK_DIR)/liberty_ports_$*.txt \
	    $(PNR_COMMAND) scripts/check_views_liberty.tcl,$(VIEW_CHECK_DIR)/liberty_$*.log,Liberty model)

# The project's constraints first, then the hand-off file against them.
check-views-sdc: $(VIEW_SDC_CHECKS)

view_mode     = $(word 1,$(subst -, ,$(1)))
view_corner   = $(word 2,$(subst -, ,$(1)))
sdc_check_env = VIEWS_DIR=$(VIEWS_DIR) MODE=$(call view_mode,$(1)) CORNER=$(call view_corner,$(1)) \
                SLACK_TABLE=$(VIEW_CHECK_DIR)/sdc_slacks_$(1).txt \
                $(if $(SIGNOFF_RUN),VIEW_NETLIST=$(SIGNOFF_RUN)/layout/final.v SIGNOFF_REPORT=$(SIGNOFF_RUN)/report.json \
                VIEW_SPEF=$(SIGNOFF_RUN)/parasitics/$(shell echo $(call view_corner,$(1)) | tr a-z A-Z).spef)

$(VIEW_SDC_CHECKS): check-views-sdc-%: views scripts/check_views_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(VIEW_CHECK_DIR)
	$(call sdc_check_env,$*) ROLE=project $(OPENROAD) scripts/check_views_sdc.tcl \
	    > $(VIEW_CHECK_DIR)/sdc_project_$*.log 2>&1 || { tail -n 20 $(VIEW_CHECK_DIR)/sdc_project_$*.log; exit 1; }
	$(call view_check,$(call sdc_check_env,$*) ROLE=handoff $(OPENROAD) scripts/check_views_sdc.tcl,$(VIEW_CHECK_DIR)/sdc_$*.log,Hand-off constraints)

# ----------------------------------------------------------------------------
# Checks of the views on deliberate bad inputs
# ----------------------------------------------------------------------------

# $(1) command, $(2) log, $(3) lines that the report must hold, as extended
# regular expressions without spaces, $(4) what was spoiled.
define view_bad
	mkdir -p $(dir $(2))
	if $(1) > $(2) 2>&1; then echo "$@: the check passed $(4)"; exit 1; fi
	$(foreach line,$(3),grep -E '$(line)' $(2) || { echo "$@: no line $(line) in $(2)"; exit 1; };)
	@echo "$@: the check failed on $(4), as it must"
endef

views-bad: views-bad-gds views-bad-lef views-bad-netlist views-bad-spef views-bad-liberty views-bad-sdc
	@echo "views-bad: every view check failed on its bad input, as it must"

views-bad-gds: views tests/cases/views_gds_faults.py
	mkdir -p $(VIEW_BAD_DIR)
	$(PYTHON_EXE) tests/cases/views_gds_faults.py $(VIEWS_DIR)/rdo_top.gds $(VIEW_BAD_DIR)/rdo_top.gds
	$(call view_bad,$(PYTHON_EXE) scripts/check_views_gds.py $(VIEW_BAD_DIR)/rdo_top.gds $(FLOW_DIR)/6_final.def \
	    --black-boxes $(SRAM_MASTERS),$(VIEW_BAD_DIR)/gds.log,^FAIL[[:space:]]+instances ^FAIL[[:space:]]+cells,a layout without an SRAM and a cell layout)

views-bad-lef: views tests/cases/views_lef_faults.tcl
	mkdir -p $(VIEW_BAD_DIR)
	tclsh tests/cases/views_lef_faults.tcl $(VIEWS_DIR)/rdo_top.lef $(VIEW_BAD_DIR)/rdo_top.lef
	$(call view_bad,VIEWS_DIR=$(VIEWS_DIR) VIEW_LEF=$(VIEW_BAD_DIR)/rdo_top.lef $(PNR_COMMAND) scripts/check_views_lef.tcl,$(VIEW_BAD_DIR)/lef.log,^FAIL[[:space:]]+sides ^FAIL[[:space:]]+layers ^FAIL[[:space:]]+supplies,an abstract with a pin on the wrong edge and layer and no VSS strap on M8)

views-bad-netlist: views tests/cases/views_netlist_faults.tcl
	mkdir -p $(VIEW_BAD_DIR)
	tclsh tests/cases/views_netlist_faults.tcl $(VIEWS_DIR)/rdo_top.pg.v $(VIEW_BAD_DIR)/rdo_top.pg.v
	$(call view_bad,BUILD_DIR=$(FLOW_DIR) tclsh scripts/check_views_netlist.tcl $(VIEWS_DIR)/rdo_top.v $(VIEW_BAD_DIR)/rdo_top.pg.v,$(VIEW_BAD_DIR)/netlist.log,^FAIL[[:space:]]+instances ^FAIL[[:space:]]+connections ^FAIL[[:space:]]+supplies,a supply netlist without an SRAM and a VSS pin and with a moved input)

views-bad-spef: views tests/cases/views_spef_faults.tcl
	mkdir -p $(VIEW_BAD_DIR)
	tclsh tests/cases/views_spef_faults.tcl $(VIEWS_DIR)/rdo_top_ss.spef $(VIEW_BAD_DIR)/rdo_top_ss.spef
	$(call view_bad,VIEWS_DIR=$(VIEWS_DIR) CORNER=ss VIEW_SPEF=$(VIEW_BAD_DIR)/rdo_top_ss.spef $(PNR_COMMAND) scripts/check_views_spef.tcl,$(VIEW_BAD_DIR)/spef.log,^FAIL[[:space:]]+annotation,parasitics without every 50th net)

views-bad-liberty: check-views-liberty-ff tests/cases/views_liberty_faults.tcl
	$(call pnr_recipe,tests/cases/views_liberty_faults.tcl,$(VIEW_BAD_DIR)/liberty_model.log,VIEWS_DIR=$(VIEWS_DIR) FAULT_MODEL=$(VIEW_BAD_DIR)/rdo_top_ff.lib)
	$(call view_bad,VIEWS_DIR=$(VIEWS_DIR) CORNER=ff ROLE=model MODEL=$(VIEW_BAD_DIR)/rdo_top_ff.lib PORT_TABLE=$(VIEW_CHECK_DIR)/liberty_ports_ff.txt \
	    $(PNR_COMMAND) scripts/check_views_liberty.tcl,$(VIEW_BAD_DIR)/liberty.log,^FAIL[[:space:]]+setup ^FAIL[[:space:]]+clock-output,an FF model with SS delays)

views-bad-sdc: check-views-sdc-func-ss check-views-sdc-shift-ss tests/cases/views_sdc_faults.tcl \
        tests/cases/views_sdc_scan_faults.tcl
	mkdir -p $(VIEW_BAD_DIR)
	tclsh tests/cases/views_sdc_faults.tcl $(VIEWS_DIR)/rdo_top_func.sdc $(VIEW_BAD_DIR)/rdo_top_func.sdc
	$(call view_bad,$(call sdc_check_env,func-ss) ROLE=handoff HANDOFF_SDC=$(VIEW_BAD_DIR)/rdo_top_func.sdc $(OPENROAD) \
	    scripts/check_views_sdc.tcl,$(VIEW_BAD_DIR)/sdc.log,^FAIL[[:space:]]+input_setup ^FAIL[[:space:]]+output_setup,constraints with a wrong input budget and outputs without their reference)
	tclsh tests/cases/views_sdc_scan_faults.tcl $(VIEWS_DIR)/rdo_top_shift.sdc $(VIEW_BAD_DIR)/rdo_top_shift.sdc
	$(call view_bad,$(call sdc_check_env,shift-ss) ROLE=handoff HANDOFF_SDC=$(VIEW_BAD_DIR)/rdo_top_shift.sdc $(OPENROAD) \
	    scripts/check_views_sdc.tcl,$(VIEW_BAD_DIR)/sdc_scan.log,^FAIL[[:space:]]+clocked,shift constraints that hold scan_en on the port)

# ============================================================================
# Project checks
# ============================================================================

# Targets that sign-off leaves to the project. A check fails on a missed
# target and on any input that it cannot read.

CHECK_DIR    ?= build/checks
CLOCK_DB     ?= $(FLOW_DIR)/4_cts.odb
CELL_DB      ?= $(FLOW_DIR)/4_cts.odb
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_DB      ?= $(basename $(SCAN_NETLIST)).odb
SCAN_CHAINS  ?= $(FLOW_DIR)/reports/scan_chains.txt

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     := $(CHECK_DIR)/cells/cells_L.v $(CHECK_DIR)/cells/cells_SL.v
SCAN_SOURCES     = scripts/scan_shift_tb.sv $(CELL_MODELS) $(wildcard sim/*.v)
RESET_SOURCES    = $(wildcard sim/*.v) scripts/reset_x_tb.sv
RESET_BAD_DIR    = $(CHECK_DIR)/reset_x_bad

.PHONY: checks check-clock check-cells check-scan check-reset-x
.PHONY: check-lane-clock check-lane-clock-bad check-scan-enable check-scan-enable-bad
.PHONY: check-sram-hold check-sram-hold-bad check-sram-hold-near-bad check-sram-hold-spef-bad
.PHONY: check-sram-window check-sram-window-bad check-sram-window-ahead-bad check-sram-window-no-flop-bad
.PHONY: check-sram-window-spef-bad check-clock-tree check-clock-tree-bad check-measure-inputs-bad
.PHONY: check-spares check-spares-bad check-scan-order-bad
.PHONY: check-bad check-clock-bad check-clock-counts-bad check-cells-bad check-scan-bad check-reset-x-bad

checks: check-clock check-cells check-scan check-reset-x check-scan-enable check-sram-window check-clock-tree \
        check-spares
	@echo "checks: all project checks passed"

check-clock: export SIGNOFF_RUN := $(SIGNOFF_RUN)
check-clock: $(CLOCK_DB) scripts/clock_report.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call clock_report_recipe,$(CLOCK_DB),$(CHECK_DIR)/clock_report.txt,$(CHECK_DIR)/clock_report.rst)

check-cells: $(CELL_DB) $(NETLIST) scripts/check_cells.tcl
	$(call pnr_recipe,scripts/check_cells.tcl,$(CHECK_DIR)/check_cells.log,CELL_DB=$(CELL_DB))
	sed -n '/^Cell checks/,$$p' $(CHECK_DIR)/check_cells.log

# The kit models its cells in RVT only. Each threshold of the netlist gets a
# copy under its own suffix, built here and never kept, and the LVT clock
# gate is left to the project's model in sim/.
$(CHECK_DIR)/cells/cells_%.v: $(wildcard $(KIT_CELL_MODELS)/*.v)
	@test -f $(KIT_CELL_MODELS)/empty.v || { echo "no cell models in $(KIT_CELL_MODELS)"; exit 1; }
	mkdir -p $(@D)
	for file in $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done \
	    | sed '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > $@.new
	mv $@.new $@

# The shift test takes the chain count and the one chain on apb_clk from
# the list that the constraints and the scan stage read.
SCAN_DEFINES := $(shell echo 'source constraints/scan_chains.tcl; \
                    set apb [lsearch -all -exact $$scan_chain_clocks apb_clk]; \
                    if {[llength $$apb] == 1} {puts "SCAN_CHAINS=[llength $$scan_chain_clocks] SCAN_APB_CHAIN=$$apb"}' | tclsh)

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) scripts/scan_shift_tb.sv constraints/scan_chains.tcl
	@test -n "$(SCAN_DEFINES)" || { echo "scan shift: FAIL, constraints/scan_chains.tcl gives no single chain on apb_clk"; exit 1; }
	$(call check_sim_recipe,$(call sim_netlist_command,scan_shift_tb,$(SCAN_SOURCES) $(SCAN_NETLIST),$(SCAN_DEFINES)) +chains=$(SCAN_CHAINS),$(CHECK_DIR)/scan_shift.log,scan shift,Chain )

check-reset-x: $(RTL_FILES) $(RESET_SOURCES)
	$(call check_sim_recipe,$(call sim_command,reset_x_tb,$(RTL_FILES) $(RESET_SOURCES)),$(CHECK_DIR)/reset_x.log,reset X,Output )

# Sign-off holds the scan flops' enables in shift mode and times scan_en to
# the clock gates alone. The tree to the scan flops is timed here, at both
# corners, against the shift period, and hold at the chain on apb_clk with
# scan_en changing 200 ps after the apb_clk edge.
SCAN_EN_DB   ?= $(CELL_DB)
SCAN_EN_SPEF ?= $(basename $(SCAN_EN_DB)).spef

check-scan-enable: $(SCAN_EN_DB) $(SCAN_EN_SPEF) scripts/check_scan_enable.tcl $(SDC_SHIFT)
	mkdir -p $(CHECK_DIR)
	for corner in ss ff; do \
	    CORNER=$$corner SCAN_EN_DB=$(SCAN_EN_DB) SCAN_EN_SPEF=$(SCAN_EN_SPEF) $(PNR_COMMAND) \
	        scripts/check_scan_enable.tcl > $(CHECK_DIR)/scan_enable_$$corner.log 2>&1; status=$$?; \
	    sed -n '/^Scan enable timing/,$$p' $(CHECK_DIR)/scan_enable_$$corner.log; \
	    grep -q "^scan enable: PASS at $$corner" $(CHECK_DIR)/scan_enable_$$corner.log && [ $$status -eq 0 ] \
	        || { echo "scan enable: FAIL at $$corner, see $(CHECK_DIR)/scan_enable_$$corner.log"; exit 1; }; \
	done

# Every SRAM input must hold by 10 ps at FF in both modes, on sign-off's
# netlist and parasitics. SIGNOFF_RUN=DIR names the sign-off run, which
# make signoff gives; without one the check fails.
SRAM_HOLD_NETLIST ?= $(SIGNOFF_RUN)/layout/final.v
SRAM_HOLD_SPEF    ?= $(SIGNOFF_RUN)/parasitics/FF.spef
SRAM_HOLD_ENV      = SRAM_HOLD_NETLIST=$(SRAM_HOLD_NETLIST) SRAM_HOLD_SPEF=$(SRAM_HOLD_SPEF)

check-sram-hold: scripts/check_sram_hold.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@test -n "$(SIGNOFF_RUN)" || { echo "sram hold: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	$(SRAM_HOLD_ENV) $(PNR_COMMAND) scripts/check_sram_hold.tcl > $(CHECK_DIR)/sram_hold.log 2>&1; status=$$?; \
	sed -n '/^SRAM input hold/,$$p' $(CHECK_DIR)/sram_hold.log; \
	grep -q '^SRAM input hold' $(CHECK_DIR)/sram_hold.log || tail -n 20 $(CHECK_DIR)/sram_hold.log; \
	grep -q '^sram hold: PASS at ff' $(CHECK_DIR)/sram_hold.log && [ $$status -eq 0 ] \
	    || { echo "sram hold: FAIL, see $(CHECK_DIR)/sram_hold.log"; exit 1; }

# Every SRAM clock pin must lie in the window of the clock schedule, on
# sign-off's netlist and parasitics: a lead of at least sram_lead_ff_min at
# FF over its earliest port register, and at SS at most sram_skew_ss_max
# ahead of the latest flop of clk. Both corners are timed in one run.
SRAM_WINDOW_NETLIST ?= $(SIGNOFF_RUN)/layout/final.v
SRAM_WINDOW_SPEF_SS ?= $(SIGNOFF_RUN)/parasitics/SS.spef
SRAM_WINDOW_SPEF_FF ?= $(SIGNOFF_RUN)/parasitics/FF.spef
SRAM_WINDOW_ENV      = SRAM_WINDOW_NETLIST=$(SRAM_WINDOW_NETLIST) SRAM_WINDOW_SPEF_SS=$(SRAM_WINDOW_SPEF_SS) \
                       SRAM_WINDOW_SPEF_FF=$(SRAM_WINDOW_SPEF_FF)

# $(1) faults script or nothing, $(2) log
sram_window_command = $(SRAM_WINDOW_ENV) $(if $(1),FAULTS=$(1)) $(PNR_COMMAND) scripts/check_sram_window.tcl > $(2) 2>&1

check-sram-window: scripts/check_sram_window.tcl flow/settings.tcl $(SDC_FUNC)
	@test -n "$(SIGNOFF_RUN)" || { echo "sram window: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	$(call sram_window_command,,$(CHECK_DIR)/sram_window.log); status=$$?; \
	sed -n '/^SRAM clock window/,$$p' $(CHECK_DIR)/sram_window.log; \
	grep -q '^SRAM clock window' $(CHECK_DIR)/sram_window.log || tail -n 20 $(CHECK_DIR)/sram_window.log; \
	grep -q '^sram window: PASS' $(CHECK_DIR)/sram_window.log && [ $$status -eq 0 ] \
	    || { echo "sram window: FAIL, see $(CHECK_DIR)/sram_window.log"; exit 1; }

# Clock tree cells and sinks of the final layout against the clock-tree
# stage. The router holds one database at a time, so the check first writes
# the trees of CLOCK_TREE_CTS_DB to CLOCK_TREE_DATA and then compares
# CLOCK_TREE_FINAL_DB with that file.
CLOCK_TREE_CTS_DB   ?= $(FLOW_DIR)/4_cts.odb
CLOCK_TREE_FINAL_DB ?= $(FLOW_DIR)/6_final.odb
CLOCK_TREE_DATA      = $(CHECK_DIR)/clock_tree_4_cts.data
CLOCK_TREE_ENV       = CTS_DB=$(CLOCK_TREE_CTS_DB) CLOCK_TREE_DATA=$(CLOCK_TREE_DATA)

# $(1) final database, $(2) log
clock_tree_command = $(CLOCK_TREE_ENV) MODE=final FINAL_DB=$(1) $(PNR_COMMAND) scripts/check_clock_tree.tcl > $(2) 2>&1

$(CLOCK_TREE_DATA): $(CLOCK_TREE_CTS_DB) scripts/check_clock_tree.tcl
	$(call pnr_recipe,scripts/check_clock_tree.tcl,$(CHECK_DIR)/clock_tree_cts.log,$(CLOCK_TREE_ENV) MODE=cts)
	tail -n 1 $(CHECK_DIR)/clock_tree_cts.log

check-clock-tree: $(CLOCK_TREE_DATA) $(CLOCK_TREE_FINAL_DB)
	$(call clock_tree_command,$(CLOCK_TREE_FINAL_DB),$(CHECK_DIR)/clock_tree.log); status=$$?; \
	sed -n '/^Clock trees of/,$$p' $(CHECK_DIR)/clock_tree.log; \
	grep -q '^Clock trees of' $(CHECK_DIR)/clock_tree.log || tail -n 20 $(CHECK_DIR)/clock_tree.log; \
	grep -q '^clock tree held: PASS' $(CHECK_DIR)/clock_tree.log && [ $$status -eq 0 ] \
	    || { echo "clock tree held: FAIL, see $(CHECK_DIR)/clock_tree.log"; exit 1; }

# The final layout with one clk tree buffer a size larger, another moved
# 2 um east and one flop on another leaf net of clk. The check runs on a
# layout that passes, so it must fail on these three alone.
CLOCK_TREE_BAD_DB = $(CHECK_DIR)/clock_tree_bad.odb

check-clock-tree-bad: check-clock-tree tests/cases/clock_tree_faults.tcl
	rm -f $(CLOCK_TREE_BAD_DB)
	$(call pnr_recipe,tests/cases/clock_tree_faults.tcl,$(CHECK_DIR)/clock_tree_fault.log,\
	    FINAL_DB=$(CLOCK_TREE_FINAL_DB) BAD_DB=$(CLOCK_TREE_BAD_DB))
	grep '^clock tree fault:' $(CHECK_DIR)/clock_tree_fault.log
	if $(call clock_tree_command,$(CLOCK_TREE_BAD_DB),$(CHECK_DIR)/clock_tree_bad.log); then \
	    echo "check-clock-tree-bad: the check passed the spoiled trees"; exit 1; fi
	sed -n '/^First .* differences$$/,$$p' $(CHECK_DIR)/clock_tree_bad.log
	differences=$$(sed -n '/^First .* differences$$/,/^$$/p' $(CHECK_DIR)/clock_tree_bad.log | tr -s ' '); \
	for kind in resized moved sink; do \
	    name=$$(sed -n "s/^clock tree fault: $$kind \([^ ]*\) .*/\1/p" $(CHECK_DIR)/clock_tree_fault.log); \
	    test -n "$$name" || { echo "check-clock-tree-bad: the faults name no $$kind"; exit 1; }; \
	    [ $$kind = sink ] && kind="sink moved"; \
	    grep -qF -- "$$kind $$name " <<< "$$differences" \
	        || { echo "check-clock-tree-bad: no $$kind difference names $$name"; exit 1; }; \
	done
	grep -qx 'clock tree held: FAIL, 1 resized, 1 moved, 1 sink moved, of [0-9]* tree cells and [0-9]* sinks' \
	    $(CHECK_DIR)/clock_tree_bad.log || { echo "check-clock-tree-bad: expected the three faults alone"; exit 1; }
	@echo "check-clock-tree-bad: the check failed on the spoiled trees, as it must"

# Spare gates, flops and tie cells of the final layout against the plan in
# flow/settings.tcl, and their reach from every logic cell. A placed layout
# is checked with SPARE_DB=$(FLOW_DIR)/3_place.odb SPARE_STAGE=place, since
# the flops get dont_touch with the clock tree.
SPARE_DB      ?= $(FLOW_DIR)/6_final.odb
SPARE_STAGE   ?= final
SPARE_REPORT   = $(CHECK_DIR)/spares.txt
SPARE_BAD_DIR  = $(CHECK_DIR)/spares_bad
SPARE_FAULTS  := missing:count master:count unplaced:placed dont_touch:dont_touch \
                 input:inputs clock:inputs output:outputs tie:ties coverage:coverage

check-spares: $(SPARE_DB) scripts/check_spares.tcl flow/settings.tcl
	mkdir -p $(CHECK_DIR)
	SPARE_DB=$(SPARE_DB) STAGE=$(SPARE_STAGE) SPARE_REPORT=$(SPARE_REPORT) $(PNR_COMMAND) \
	    scripts/check_spares.tcl > $(CHECK_DIR)/check_spares.log 2>&1; status=$$?; \
	if grep -q '^Spare cells of' $(CHECK_DIR)/check_spares.log; then \
	    sed -n '/^Spare cells of/,$$p' $(CHECK_DIR)/check_spares.log; \
	else tail -n 20 $(CHECK_DIR)/check_spares.log; fi; \
	grep -q '^spare cells: PASS' $(CHECK_DIR)/check_spares.log && [ $$status -eq 0 ] \
	    || { echo "spare cells: FAIL, see $(CHECK_DIR)/check_spares.log"; exit 1; }

# Each spare fault in a database of its own: the check must fail on the
# fault's item and on no other.
check-spares-bad: check-spares tests/cases/spare_faults.tcl
	mkdir -p $(SPARE_BAD_DIR)
	for entry in $(SPARE_FAULTS); do \
	    fault=$${entry%%:*}; item=$${entry#*:}; log=$(SPARE_BAD_DIR)/check_$$fault.log; \
	    FAULT=$$fault SPARE_DB=$(SPARE_DB) BAD_DB=$(SPARE_BAD_DIR)/$$fault.odb $(PNR_COMMAND) \
	        tests/cases/spare_faults.tcl > $(SPARE_BAD_DIR)/fault_$$fault.log 2>&1 \
	        || { tail -n 20 $(SPARE_BAD_DIR)/fault_$$fault.log; exit 1; }; \
	    if SPARE_DB=$(SPARE_BAD_DIR)/$$fault.odb STAGE=$(SPARE_STAGE) $(PNR_COMMAND) \
	        scripts/check_spares.tcl > $$log 2>&1; then \
	        echo "check-spares-bad: the check passed the $$fault fault"; exit 1; fi; \
	    grep -E "^FAIL  $$item " $$log || { echo "check-spares-bad: the $$fault fault did not fail $$item"; exit 1; }; \
	    [ $$(grep -c '^FAIL' $$log) -eq 1 ] \
	        || { echo "check-spares-bad: the $$fault fault failed other items too"; exit 1; }; \
	done
	@echo "check-spares-bad: the check failed on every spare fault, each on its own item, as it must"

# The clock-tree stage's scan order run again on its database, with every
# chain walked backwards but for its last flop: the hop check must stop it.
SCAN_ORDER_BAD_DIR = $(CHECK_DIR)/scan_order_bad

check-scan-order-bad: $(FLOW_DIR)/4_cts.odb flow/scan_order.tcl tests/cases/scan_order_faults.tcl
	mkdir -p $(SCAN_ORDER_BAD_DIR)
	if CHECK_DIR=$(SCAN_ORDER_BAD_DIR) $(PNR_COMMAND) tests/cases/scan_order_faults.tcl \
	    > $(CHECK_DIR)/scan_order_bad.log 2>&1; then \
	    echo "check-scan-order-bad: the scan order passed chains walked backwards"; exit 1; fi
	grep '^scan order fault: every chain walked backwards' $(CHECK_DIR)/scan_order_bad.log
	grep -E '^Scan order +[0-9]+ hops against the rule, at most [0-9]+' $(CHECK_DIR)/scan_order_bad.log
	grep -E '[0-9]+ scan hops go from an earlier to a later leaf, more than [0-9]+' $(CHECK_DIR)/scan_order_bad.log
	@echo "check-scan-order-bad: the hop check failed on the chains walked backwards, as it must"

# Hold cells by the endpoints they protect, the SRAM port paths, clock
# leads, hold window and setup, the functional D hold cells by unit and
# cause, the SRAM window of the clock-tree stage against sign-off's, spare
# cell coverage and the hold cell goals of the release, on sign-off's
# netlist and parasitics with both corners in one run. The hold cells are
# found in MEASURE_DB by the rule of the cell check. SIGNOFF_RUN=DIR names
# the sign-off run, as for check-sram-hold, and the spare cell check's
# report gives the coverage. Nothing in the layout is changed.
MEASURE_DIR       = $(CHECK_DIR)/measure
MEASURE_DB       ?= $(FLOW_DIR)/6_final.odb
MEASURE_NETLIST  ?= $(SIGNOFF_RUN)/layout/final.v
MEASURE_CTS_SRAMS ?= $(FLOW_DIR)/reports/4_cts_srams.txt
MEASURE_ENV       = MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_DB=$(MEASURE_DB) MEASURE_CTS_SRAMS=$(MEASURE_CTS_SRAMS) \
                    MEASURE_SPEF_SS=$(SIGNOFF_RUN)/parasitics/SS.spef MEASURE_SPEF_FF=$(SIGNOFF_RUN)/parasitics/FF.spef \
                    SPARE_REPORT=$(SPARE_REPORT)

# $(1) faults script or nothing, $(2) report
measure_command = $(MEASURE_ENV) MEASURE_REPORT=$(2) $(if $(1),FAULTS=$(1)) $(PNR_COMMAND) scripts/measure_release.tcl \
                  > $(basename $(2)).log 2>&1

measure: check-spares scripts/measure_release.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@test -n "$(SIGNOFF_RUN)" || { echo "measure: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/measure_release.txt
	$(call measure_command,,$(MEASURE_DIR)/measure_release.txt); status=$$?; \
	if [ -s $(MEASURE_DIR)/measure_release.txt ]; then cat $(MEASURE_DIR)/measure_release.txt; \
	else tail -n 40 $(MEASURE_DIR)/measure_release.log; fi; \
	grep -q '^measure: \(PASS\|OPEN\)' $(MEASURE_DIR)/measure_release.txt && [ $$status -eq 0 ]
.PHONY: measure

# The SRAM input class one cell past its goal and the hold cell area just
# past its goal, on a layout that met both: the measurement must fail on
# exactly these two goals, at the figures that the fault landed.
check-measure-bad: measure tests/cases/measure_faults.tcl
	if $(call measure_command,tests/cases/measure_faults.tcl,$(MEASURE_DIR)/measure_bad.txt); then \
	    echo "check-measure-bad: the measurement passed hold cells past their goals"; exit 1; fi
	grep '^measure fault: ' $(MEASURE_DIR)/measure_bad.log
	grep '^FAIL  goal' $(MEASURE_DIR)/measure_bad.txt
	grep '^Bad input: failed on exactly its spoiled goals' $(MEASURE_DIR)/measure_bad.txt \
	    || { echo "check-measure-bad: expected the spoiled goals alone to fail"; exit 1; }
	@echo "check-measure-bad: the measurement failed on the goals just past, as it must"
.PHONY: check-measure-bad

# The spare cell check's report named but missing, and the clock-tree
# stage's SRAM report cut short: the measurement must stop on each.
check-measure-inputs-bad: scripts/measure_release.tcl
	@test -n "$(SIGNOFF_RUN)" || { echo "check-measure-inputs-bad: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/no_spare_report.txt
	if $(MEASURE_ENV) SPARE_REPORT=$(MEASURE_DIR)/no_spare_report.txt MEASURE_REPORT=$(MEASURE_DIR)/measure_no_spare.txt \
	    $(PNR_COMMAND) scripts/measure_release.tcl > $(MEASURE_DIR)/measure_no_spare.log 2>&1; then \
	    echo "check-measure-inputs-bad: the measurement passed without the spare report that it was given"; exit 1; fi
	grep -x 'measure: FAIL, SPARE_REPORT: $(MEASURE_DIR)/no_spare_report.txt not found' $(MEASURE_DIR)/measure_no_spare.log
	head -n 5 $(MEASURE_CTS_SRAMS) > $(MEASURE_DIR)/cts_srams_short.txt
	if $(MEASURE_ENV) MEASURE_CTS_SRAMS=$(MEASURE_DIR)/cts_srams_short.txt MEASURE_REPORT=$(MEASURE_DIR)/measure_cts_short.txt \
	    $(PNR_COMMAND) scripts/measure_release.tcl > $(MEASURE_DIR)/measure_cts_short.log 2>&1; then \
	    echo "check-measure-inputs-bad: the measurement passed a clock-tree SRAM report cut short"; exit 1; fi
	grep -x 'measure: FAIL, $(MEASURE_DIR)/cts_srams_short.txt: no line gives the latest flop' $(MEASURE_DIR)/measure_cts_short.log
	@echo "check-measure-inputs-bad: the measurement stopped on both inputs, as it must"

# Hold slack of the flow against sign-off's, by endpoint class, with the
# margins that it implies: the final layout on the flow's extraction, then
# the clock-tree database on global routes, on the endpoints whose paths the
# final layout keeps, then the routed database's netlist on fresh global
# routes, on every endpoint that the ECO stage left alone. SIGNOFF_RUN=DIR
# names the sign-off run.
HOLD_CORRELATION_DIR    = $(CHECK_DIR)/hold_correlation
HOLD_CORRELATION_DB    ?= $(FLOW_DIR)/6_final.odb
HOLD_CORRELATION_SPEF  ?= $(basename $(HOLD_CORRELATION_DB)).spef
HOLD_CORRELATION_CTS   ?= $(FLOW_DIR)/4_cts.odb
HOLD_CORRELATION_ROUTE ?= $(FLOW_DIR)/5_route.odb
HOLD_CORRELATION_PATHS  = $(HOLD_CORRELATION_DIR)/final_paths.tsv
HOLD_CORRELATION_LAYOUT = $(HOLD_CORRELATION_DIR)/final_layout.tsv

hold-correlation: scripts/hold_correlation.tcl flow/settings.tcl
	@test -n "$(SIGNOFF_RUN)" || { echo "hold correlation: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	rm -f $(HOLD_CORRELATION_DIR)/hold_correlation.txt $(HOLD_CORRELATION_PATHS) $(HOLD_CORRELATION_LAYOUT)
	$(call pnr_recipe,scripts/hold_correlation.tcl,$(HOLD_CORRELATION_DIR)/hold_correlation.log,CORRELATION_STAGE=final \
	    CORRELATION_DB=$(HOLD_CORRELATION_DB) CORRELATION_SPEF=$(HOLD_CORRELATION_SPEF) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    CORRELATION_PATHS=$(HOLD_CORRELATION_PATHS) CORRELATION_LAYOUT=$(HOLD_CORRELATION_LAYOUT) \
	    CORRELATION_REPORT=$(HOLD_CORRELATION_DIR)/hold_correlation.txt)
	cat $(HOLD_CORRELATION_DIR)/hold_correlation.txt
	grep -q '^hold correlation: PASS$$' $(HOLD_CORRELATION_DIR)/hold_correlation.txt

hold-correlation-global: hold-correlation
	rm -f $(HOLD_CORRELATION_DIR)/global/hold_correlation.txt
	$(call pnr_recipe,scripts/hold_correlation.tcl,$(HOLD_CORRELATION_DIR)/global/hold_correlation.log,CORRELATION_STAGE=global \
	    CORRELATION_DB=$(HOLD_CORRELATION_CTS) SIGNOFF_RUN=$(SIGNOFF_RUN) CORRELATION_PATHS=$(HOLD_CORRELATION_PATHS) \
	    CORRELATION_REPORT=$(HOLD_CORRELATION_DIR)/global/hold_correlation.txt)
	cat $(HOLD_CORRELATION_DIR)/global/hold_correlation.txt
	grep -q '^hold correlation: PASS$$' $(HOLD_CORRELATION_DIR)/global/hold_correlation.txt

hold-correlation-route: hold-correlation
	rm -f $(HOLD_CORRELATION_DIR)/route/hold_correlation.txt
	$(call pnr_recipe,scripts/hold_correlation.tcl,$(HOLD_CORRELATION_DIR)/route/hold_correlation.log,CORRELATION_STAGE=route \
	    CORRELATION_DB=$(HOLD_CORRELATION_ROUTE) SIGNOFF_RUN=$(SIGNOFF_RUN) CORRELATION_PATHS=$(HOLD_CORRELATION_PATHS) \
	    CORRELATION_LAYOUT=$(HOLD_CORRELATION_LAYOUT) CORRELATION_REPORT=$(HOLD_CORRELATION_DIR)/route/hold_correlation.txt)
	cat $(HOLD_CORRELATION_DIR)/route/hold_correlation.txt
	grep -q '^hold correlation: PASS$$' $(HOLD_CORRELATION_DIR)/route/hold_correlation.txt
.PHONY: hold-correlation hold-correlation-global hold-correlation-route

# Sign-off's timing tables with every 500th hold endpoint renamed: the
# comparison must fail on the unmatched names alone. The copy is removed
# once read.
HOLD_CORRELATION_BAD = $(CHECK_DIR)/hold_correlation_bad

check-hold-correlation-bad: hold-correlation tests/cases/hold_correlation_faults.tcl
	rm -rf $(HOLD_CORRELATION_BAD)
	tclsh tests/cases/hold_correlation_faults.tcl $(SIGNOFF_RUN) $(HOLD_CORRELATION_BAD)/run
	if CORRELATION_STAGE=final CORRELATION_DB=$(HOLD_CORRELATION_DB) CORRELATION_SPEF=$(HOLD_CORRELATION_SPEF) \
	    SIGNOFF_RUN=$(HOLD_CORRELATION_BAD)/run CORRELATION_PATHS=$(HOLD_CORRELATION_BAD)/final_paths.tsv \
	    CORRELATION_REPORT=$(HOLD_CORRELATION_BAD)/hold_correlation.txt $(PNR_COMMAND) scripts/hold_correlation.tcl \
	    > $(HOLD_CORRELATION_BAD)/hold_correlation.log 2>&1; then \
	    echo "check-hold-correlation-bad: the comparison passed tables with renamed endpoints"; exit 1; fi
	rm -rf $(HOLD_CORRELATION_BAD)/run
	grep -E '^FAIL  names: [0-9]+ endpoints unmatched between the flow and sign-off, over the limit of [0-9]+$$' \
	    $(HOLD_CORRELATION_BAD)/hold_correlation.log
	[ $$(grep -c '^FAIL' $(HOLD_CORRELATION_BAD)/hold_correlation.log) -eq 1 ] \
	    || { echo "check-hold-correlation-bad: the comparison failed for another reason too"; exit 1; }
	@echo "check-hold-correlation-bad: the comparison failed on the renamed endpoints, as it must"

# The clock-tree database given as the routed one: its nets differ from the
# final layout's far beyond the ECO stage's few, so the route stage must
# fail on the netlists alone.
HOLD_CORRELATION_ROUTE_BAD = $(CHECK_DIR)/hold_correlation_route_bad

check-hold-correlation-route-bad: hold-correlation
	rm -rf $(HOLD_CORRELATION_ROUTE_BAD)
	mkdir -p $(HOLD_CORRELATION_ROUTE_BAD)
	if CORRELATION_STAGE=route CORRELATION_DB=$(HOLD_CORRELATION_CTS) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    CORRELATION_PATHS=$(HOLD_CORRELATION_PATHS) CORRELATION_LAYOUT=$(HOLD_CORRELATION_LAYOUT) \
	    CORRELATION_REPORT=$(HOLD_CORRELATION_ROUTE_BAD)/hold_correlation.txt $(PNR_COMMAND) scripts/hold_correlation.tcl \
	    > $(HOLD_CORRELATION_ROUTE_BAD)/hold_correlation.log 2>&1; then \
	    echo "check-hold-correlation-route-bad: the route stage passed the clock-tree database"; exit 1; fi
	grep -E '^FAIL  netlists: [0-9]+ of [0-9]+ nets of .* differ in the final layout, over the limit of [0-9]+$$' \
	    $(HOLD_CORRELATION_ROUTE_BAD)/hold_correlation.log
	[ $$(grep -c '^FAIL' $(HOLD_CORRELATION_ROUTE_BAD)/hold_correlation.log) -eq 1 ] \
	    || { echo "check-hold-correlation-route-bad: the route stage failed for another reason too"; exit 1; }
	@echo "check-hold-correlation-route-bad: the route stage failed on the netlists, as it must"
.PHONY: check-hold-correlation-bad check-hold-correlation-route-bad

# Length and load of the scan hops on a final layout, in the chain order of
# the clock-tree stage, and the routed length of the nets that reach scan
# inputs. The layout is read as it stands and never rebuilt here.
WIRELENGTH_DB     ?= $(FLOW_DIR)/6_final.odb
WIRELENGTH_CHAINS ?= $(FLOW_DIR)/reports/4_cts_scan_chains.txt

scan-wirelength: scripts/scan_wirelength.tcl
	$(call pnr_recipe,scripts/scan_wirelength.tcl,$(CHECK_DIR)/scan_wirelength.log,WIRELENGTH_DB=$(WIRELENGTH_DB) WIRELENGTH_CHAINS=$(WIRELENGTH_CHAINS))
	grep '^Scan \|^Routed length' $(CHECK_DIR)/scan_wirelength.log
	grep -q '^scan wirelength: done' $(CHECK_DIR)/scan_wirelength.log

# The placement's chain report, whose order the clock-tree stage changed:
# the measurement must stop at the first hop that the layout does not have.
scan-wirelength-bad: scripts/scan_wirelength.tcl
	mkdir -p $(CHECK_DIR)
	if WIRELENGTH_DB=$(WIRELENGTH_DB) WIRELENGTH_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt $(PNR_COMMAND) \
	    scripts/scan_wirelength.tcl > $(CHECK_DIR)/scan_wirelength_bad.log 2>&1; then \
	    echo "scan-wirelength-bad: the measurement passed a chain order that the layout does not have"; exit 1; fi
	grep -E '^scan wirelength: FAIL, .*/SI of chain [0-9]+ is not driven from .* as .*scan_chains\.txt lists$$' \
	    $(CHECK_DIR)/scan_wirelength_bad.log
	@echo "scan-wirelength-bad: the measurement failed on the order of placement, as it must"
.PHONY: scan-wirelength scan-wirelength-bad

# The lane clock check of the bench looks inside the design, which the
# sign-off bench may not, so it runs here: every bench run with LANE_WATCH.
LANE_DIR  = $(CHECK_DIR)/lane_clock
LANE_RUNS = $(call design_field,[p.replace(" ", "~") for p in d["bench"]["plusargs"]])

check-lane-clock: $(SIM_FILES)
	mkdir -p $(LANE_DIR)
	for run in $(LANE_RUNS); do \
	    log=$(LANE_DIR)/$$(echo $$run | tr -c 'a-z0-9_\n' _).log; \
	    $(call sim_command,$(BENCH_TOP),$(SIM_FILES),LANE_WATCH) $${run//\~/ } > $$log 2>&1 \
	        || { tail -n 20 $$log; echo "lane clock: FAIL in $$run"; exit 1; }; \
	    grep -q '^lane clock check on' $$log && grep -q '^BENCH PASS' $$log \
	        || { echo "lane clock: no verdict in $$log"; exit 1; }; \
	done
	@echo "lane clock: PASS, $(words $(LANE_RUNS)) runs with the lane clock check"

# ----------------------------------------------------------------------------
# Project checks on deliberate bad inputs
# ----------------------------------------------------------------------------

# Each check must pass on the design and fail on its bad input from
# tests/cases/, for the reason that the input was spoiled for.

check-bad: check-clock-bad check-clock-counts-bad check-cells-bad check-scan-bad check-reset-x-bad check-lane-clock-bad \
        check-scan-enable-bad check-sram-hold-bad check-sram-hold-near-bad check-sram-hold-spef-bad check-sram-window-bad \
        check-sram-window-ahead-bad check-sram-window-no-flop-bad check-sram-window-spef-bad check-measure-bad \
        check-measure-inputs-bad check-clock-tree-bad check-hold-correlation-bad check-hold-correlation-route-bad \
        check-spares-bad check-scan-order-bad scan-wirelength-bad
	@echo "check-bad: every check failed on its bad input, as it must"

check-clock-bad: check-clock tests/cases/clock_faults.tcl
	rm -f $(CHECK_DIR)/clock_bad.txt
	if CLOCK_DB=$(CLOCK_DB) CORNER=ss MODE=func CLOCK_TABLE=$(CHECK_DIR)/clock_bad.txt \
	    FAULTS=tests/cases/clock_faults.tcl $(PNR_COMMAND) scripts/clock_report.tcl \
	    > $(CHECK_DIR)/clock_bad.log 2>&1; then \
	    echo "check-clock-bad: the report passed the spoiled clock trees"; exit 1; fi
	grep -E '^ss +func +clk +flops .*FAIL  insertion, skew$$' $(CHECK_DIR)/clock_bad.txt
	grep -E '^ss +func +clk +srams .*FAIL  (insertion, )?skew$$' $(CHECK_DIR)/clock_bad.txt
	grep -E '^ss +func +clk +all .*FAIL  insertion, skew$$' $(CHECK_DIR)/clock_bad.txt
	grep -E '^ss +func +apb_clk +flops .*FAIL  insertion$$' $(CHECK_DIR)/clock_bad.txt
	@echo "check-clock-bad: the report failed on the spoiled trees, as it must"

# Sign-off's report with four flop clock pins more in its clock check, as of
# another layout: the datasheet step must fail on the counts of both modes
# and write no datasheet.
CLOCK_BAD_RUN = $(CHECK_DIR)/clock_counts_bad

check-clock-counts-bad: check-clock tests/cases/clock_faults_signoff.tcl
	@test -n "$(SIGNOFF_RUN)" || { echo "check-clock-counts-bad: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	rm -rf $(CLOCK_BAD_RUN)
	tclsh tests/cases/clock_faults_signoff.tcl $(SIGNOFF_RUN)/report.json $(CLOCK_BAD_RUN)/report.json
	if CLOCK_SHEET=$(CLOCK_BAD_RUN)/clock_report.rst SIGNOFF_RUN=$(CLOCK_BAD_RUN) \
	    CLOCK_DATA="$(foreach run,ss_func ss_shift ff_func ff_shift,$(CHECK_DIR)/clock_report_$(run).data)" \
	    tclsh scripts/clock_report.tcl > $(CHECK_DIR)/clock_counts_bad.log 2>&1; then \
	    echo "check-clock-counts-bad: the report passed a sign-off run of another layout"; exit 1; fi
	grep -E "^FAIL  counts: sign-off's clock check in func mode has [0-9]+ flop clock pins and [0-9]+ clock pins in all, the layout [0-9]+ and [0-9]+$$" $(CHECK_DIR)/clock_counts_bad.log
	grep -E "^FAIL  counts: sign-off's clock check in shift mode has [0-9]+ flop clock pins and [0-9]+ clock pins in all, the layout [0-9]+ and [0-9]+$$" $(CHECK_DIR)/clock_counts_bad.log
	[ $$(grep -c '^FAIL' $(CHECK_DIR)/clock_counts_bad.log) -eq 2 ] \
	    || { echo "check-clock-counts-bad: the report failed for another reason too"; exit 1; }
	test ! -e $(CLOCK_BAD_RUN)/clock_report.rst || { echo "check-clock-counts-bad: a datasheet was written"; exit 1; }
	@echo "check-clock-counts-bad: the report failed on the counts of another layout, as it must"

check-cells-bad: check-cells tests/cases/cell_faults.tcl
	if CELL_DB=$(CELL_DB) FAULTS=tests/cases/cell_faults.tcl $(PNR_COMMAND) \
	    scripts/check_cells.tcl > $(CHECK_DIR)/check_cells_bad.log 2>&1; then \
	    echo "check-cells-bad: the check passed a spoiled cell mix"; exit 1; fi
	grep '^FAIL  hold' $(CHECK_DIR)/check_cells_bad.log
	grep -E '^Hold cells by master: .*HB4xp67_ASAP7_75t_L [1-9]' $(CHECK_DIR)/check_cells_bad.log
	grep -E '^Hold cells by master: .*BUFx2_ASAP7_75t_L 200( |$$)' $(CHECK_DIR)/check_cells_bad.log
	grep '^FAIL  slvt' $(CHECK_DIR)/check_cells_bad.log
	grep '^FAIL  utilization' $(CHECK_DIR)/check_cells_bad.log
	@echo "check-cells-bad: the check failed on the spoiled cell mix, as it must"

check-scan-bad: check-scan $(SCAN_DB) tests/cases/scan_faults.tcl
	$(call pnr_recipe,tests/cases/scan_faults.tcl,$(CHECK_DIR)/scan_fault.log,SCAN_DB=$(SCAN_DB) FAULT_NETLIST=$(CHECK_DIR)/scan_fault.v)
	if $(call sim_netlist_command,scan_shift_tb,$(SCAN_SOURCES) $(CHECK_DIR)/scan_fault.v,$(SCAN_DEFINES)) \
	    +chains=$(SCAN_CHAINS) > $(CHECK_DIR)/scan_shift_bad.log 2>&1; then \
	    echo "check-scan-bad: the shift test passed a chain that leaves out a flop"; exit 1; fi
	grep 'scan shift: chain 5 returns its walking one' $(CHECK_DIR)/scan_shift_bad.log
	@echo "check-scan-bad: the shift test failed on the short chain, as it must"

check-reset-x-bad: check-reset-x tests/cases/reset_x_unreset_valid.patch
	rm -rf $(RESET_BAD_DIR)
	mkdir -p $(RESET_BAD_DIR)
	cp -r $(RTL_DIR) $(RESET_BAD_DIR)/rtl
	patch -s -d $(RESET_BAD_DIR) -p1 < tests/cases/reset_x_unreset_valid.patch
	if $(call sim_command,reset_x_tb,$(addprefix $(RESET_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))) $(RESET_SOURCES)) \
	    > $(CHECK_DIR)/reset_x_bad.log 2>&1; then \
	    echo "check-reset-x-bad: the simulation passed a valid register without reset"; exit 1; fi
	grep 'reset X: m_dec_tvalid unknown' $(CHECK_DIR)/reset_x_bad.log
	@echo "check-reset-x-bad: the simulation failed on the register without reset, as it must"

# Both lane clock faults stay unseen at the ports; each must fail the check.
LANE_BAD_DIR = $(CHECK_DIR)/lane_clock_bad

check-lane-clock-bad: check-lane-clock tests/cases/lane_clock_always_on.patch tests/cases/lane_clock_one_late.patch
	for fault in always_on:'clock edge at' one_late:'allow'; do \
	    name=$${fault%%:*}; says=$${fault#*:}; \
	    rm -rf $(LANE_BAD_DIR)/$$name; mkdir -p $(LANE_BAD_DIR)/$$name; \
	    cp -r $(RTL_DIR) $(LANE_BAD_DIR)/$$name/rtl; \
	    patch -s -d $(LANE_BAD_DIR)/$$name -p1 < tests/cases/lane_clock_$$name.patch; \
	    if $(call sim_command,$(BENCH_TOP),$(addprefix $(LANE_BAD_DIR)/$$name/rtl/,$(notdir $(RTL_FILES))) $(wildcard sim/*.v) $(BENCH_FILES),LANE_WATCH) \
	        +test=workload > $(LANE_BAD_DIR)/$$name.log 2>&1; then \
	        echo "check-lane-clock-bad: the bench passed the lane clock fault $$name"; exit 1; fi; \
	    grep -m 1 "$$says" $(LANE_BAD_DIR)/$$name.log || { echo "check-lane-clock-bad: $$name failed for another reason"; exit 1; }; \
	done
	@echo "check-lane-clock-bad: the bench failed on both lane clock faults, as it must"

# A late and cut scan enable, then a delay cell at the apb_clk root, which
# must fail the hold of the chain on apb_clk alone.
check-scan-enable-bad: check-scan-enable tests/cases/scan_enable_faults.tcl tests/cases/scan_enable_faults_apb.tcl
	if CORNER=ss FAULTS=tests/cases/scan_enable_faults.tcl SCAN_EN_DB=$(SCAN_EN_DB) SCAN_EN_SPEF=$(SCAN_EN_SPEF) \
	    $(PNR_COMMAND) scripts/check_scan_enable.tcl > $(CHECK_DIR)/scan_enable_bad.log 2>&1; then \
	    echo "check-scan-enable-bad: the check passed a late and cut scan enable"; exit 1; fi
	grep '^FAIL  setup: [0-9]* endpoints fail' $(CHECK_DIR)/scan_enable_bad.log
	grep '^FAIL  setup: scan_en reaches' $(CHECK_DIR)/scan_enable_bad.log
	if CORNER=ss FAULTS=tests/cases/scan_enable_faults_apb.tcl SCAN_EN_DB=$(SCAN_EN_DB) SCAN_EN_SPEF=$(SCAN_EN_SPEF) \
	    $(PNR_COMMAND) scripts/check_scan_enable.tcl > $(CHECK_DIR)/scan_enable_apb_bad.log 2>&1; then \
	    echo "check-scan-enable-bad: the check passed a late apb_clk"; exit 1; fi
	grep -E '^FAIL  chain 8 hold: [0-9]+ endpoints fail, worst -[0-9.]+ ps' $(CHECK_DIR)/scan_enable_apb_bad.log
	[ $$(grep -c '^FAIL' $(CHECK_DIR)/scan_enable_apb_bad.log) -eq 1 ] \
	    || { echo "check-scan-enable-bad: the late apb_clk fails other checks too"; exit 1; }
	@echo "check-scan-enable-bad: the check failed on the late and cut scan enable and on the late apb_clk, as it must"

# The clock drivers of two SRAMs swapped for delay cells: each must fail
# in both modes, and no other SRAM may.
check-sram-hold-bad: check-sram-hold tests/cases/sram_hold_faults.tcl
	if FAULTS=tests/cases/sram_hold_faults.tcl $(SRAM_HOLD_ENV) $(PNR_COMMAND) scripts/check_sram_hold.tcl \
	    > $(CHECK_DIR)/sram_hold_bad.log 2>&1; then \
	    echo "check-sram-hold-bad: the check passed two SRAMs clocked late"; exit 1; fi
	grep -E '^FAIL  u_org_path\.u_ram\.u_ram: hold .* in func mode' $(CHECK_DIR)/sram_hold_bad.log
	grep -E '^FAIL  u_org_path\.u_ram\.u_ram: hold .* in shift mode' $(CHECK_DIR)/sram_hold_bad.log
	grep -E '^FAIL  u_plane_write\.g_bank\[14\]\.u_bank\.u_ram: hold .* in func mode' $(CHECK_DIR)/sram_hold_bad.log
	grep -E '^FAIL  u_plane_write\.g_bank\[14\]\.u_bank\.u_ram: hold .* in shift mode' $(CHECK_DIR)/sram_hold_bad.log
	[ $$(grep -c '^FAIL' $(CHECK_DIR)/sram_hold_bad.log) -eq 4 ] \
	    || { echo "check-sram-hold-bad: other SRAMs fail too"; exit 1; }
	@echo "check-sram-hold-bad: the check failed on the two SRAMs clocked late, as it must"

# The clock driver of the SRAM with the least input hold slowed, so that
# its inputs hold by 0 to 10 ps at FF: it must fail in both modes, and no
# other SRAM may. The fault script names the SRAM that it chose.
check-sram-hold-near-bad: check-sram-hold tests/cases/sram_hold_faults_near.tcl
	if FAULTS=tests/cases/sram_hold_faults_near.tcl $(SRAM_HOLD_ENV) $(PNR_COMMAND) scripts/check_sram_hold.tcl \
	    > $(CHECK_DIR)/sram_hold_near_bad.log 2>&1; then \
	    echo "check-sram-hold-near-bad: the check passed an SRAM that holds by less than 10 ps"; exit 1; fi
	grep '^sram hold fault: .* -> ' $(CHECK_DIR)/sram_hold_near_bad.log
	sram=$$(sed -n 's/^sram hold fault: .* -> .*, clock of \(.*\), hold .*/\1/p' $(CHECK_DIR)/sram_hold_near_bad.log); \
	test -n "$$sram" || { echo "check-sram-hold-near-bad: the fault named no SRAM"; exit 1; }; \
	for mode in func shift; do \
	    grep -F "FAIL  $$sram: hold " $(CHECK_DIR)/sram_hold_near_bad.log | grep -E "^FAIL  .*: hold [0-9]\.[0-9] ps .* in $$mode mode" \
	        || { echo "check-sram-hold-near-bad: $$sram does not fail by 0 to 10 ps in $$mode mode"; exit 1; }; \
	done
	[ $$(grep -c '^FAIL' $(CHECK_DIR)/sram_hold_near_bad.log) -eq 2 ] \
	    || { echo "check-sram-hold-near-bad: other SRAMs fail too"; exit 1; }
	@echo "check-sram-hold-near-bad: the check failed on the SRAM that holds by less than 10 ps, as it must"

# Sign-off's parasitics without every 100th net: the check must fail on the
# annotation. The copy is removed once read.
check-sram-hold-spef-bad: check-sram-hold tests/cases/sram_hold_faults_spef.tcl
	tclsh tests/cases/sram_hold_faults_spef.tcl $(SRAM_HOLD_SPEF) $(CHECK_DIR)/sram_hold_spef_bad.spef
	if SRAM_HOLD_NETLIST=$(SRAM_HOLD_NETLIST) SRAM_HOLD_SPEF=$(CHECK_DIR)/sram_hold_spef_bad.spef $(PNR_COMMAND) \
	    scripts/check_sram_hold.tcl > $(CHECK_DIR)/sram_hold_spef_bad.log 2>&1; then \
	    echo "check-sram-hold-spef-bad: the check passed parasitics without some nets"; exit 1; fi
	rm -f $(CHECK_DIR)/sram_hold_spef_bad.spef
	grep -E '^FAIL  annotation: [0-9]+ of [0-9]+ nets with two or more pins lack parasitics' $(CHECK_DIR)/sram_hold_spef_bad.log
	@echo "check-sram-hold-spef-bad: the check failed on the parasitics without some nets, as it must"

# Each bad input of the window check names the items that it spoils, and
# the check says whether it failed on exactly those. Each runs on a layout
# that passed the check.

# One SRAM's clock buffer sized so that its lead at FF lands 1 to 6 ps under
# the least lead of the window: the check must fail on that lead alone.
check-sram-window-bad: check-sram-window tests/cases/sram_window_faults.tcl
	if $(call sram_window_command,tests/cases/sram_window_faults.tcl,$(CHECK_DIR)/sram_window_bad.log); then \
	    echo "check-sram-window-bad: the check passed an SRAM clocked late"; exit 1; fi
	grep '^sram window fault: .* -> ' $(CHECK_DIR)/sram_window_bad.log
	grep '^FAIL' $(CHECK_DIR)/sram_window_bad.log
	grep -E '^FAIL  u_\S+: lead (1[5-9]\.[0-9]|20\.0) ps at FF' $(CHECK_DIR)/sram_window_bad.log > /dev/null \
	    || { echo "check-sram-window-bad: the lead did not fail at 15 to 20 ps"; exit 1; }
	grep -E '^Bad input: failed on exactly its spoiled items: u_\S+ lead$$' $(CHECK_DIR)/sram_window_bad.log \
	    || { echo "check-sram-window-bad: expected the lead of the spoiled SRAM alone to fail"; exit 1; }
	@echo "check-sram-window-bad: the check failed on the SRAM clocked late, as it must"

# One SRAM's clock buffer sized so that it lies 71 to 75 ps ahead of the
# latest flop at SS: the check must fail on its place at SS alone.
check-sram-window-ahead-bad: check-sram-window tests/cases/sram_window_ahead.tcl tests/cases/sram_window_faults.tcl
	if $(call sram_window_command,tests/cases/sram_window_ahead.tcl,$(CHECK_DIR)/sram_window_ahead_bad.log); then \
	    echo "check-sram-window-ahead-bad: the check passed an SRAM clocked early"; exit 1; fi
	grep '^sram window fault: .* -> ' $(CHECK_DIR)/sram_window_ahead_bad.log
	grep '^FAIL' $(CHECK_DIR)/sram_window_ahead_bad.log
	grep -E '^FAIL  u_\S+: (7[1-4]\.[0-9]|75\.0) ps ahead of the latest flop at SS' $(CHECK_DIR)/sram_window_ahead_bad.log > /dev/null \
	    || { echo "check-sram-window-ahead-bad: the place at SS did not fail at 71 to 75 ps"; exit 1; }
	grep -E '^Bad input: failed on exactly its spoiled items: u_\S+ ahead$$' $(CHECK_DIR)/sram_window_ahead_bad.log \
	    || { echo "check-sram-window-ahead-bad: expected the place at SS of the spoiled SRAM alone to fail"; exit 1; }
	@echo "check-sram-window-ahead-bad: the check failed on the SRAM clocked early, as it must"

# The clock port held at 0: the flow's search for the latest flop must stop
# on finding none, and nothing else be judged.
check-sram-window-no-flop-bad: scripts/check_sram_window.tcl flow/settings.tcl tests/cases/sram_window_no_flop.tcl
	@test -n "$(SIGNOFF_RUN)" || { echo "check-sram-window-no-flop-bad: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	if $(call sram_window_command,tests/cases/sram_window_no_flop.tcl,$(CHECK_DIR)/sram_window_no_flop_bad.log); then \
	    echo "check-sram-window-no-flop-bad: the check passed without flops"; exit 1; fi
	grep '^FAIL' $(CHECK_DIR)/sram_window_no_flop_bad.log
	grep -x 'FAIL  registers: no flop of clk to take the latest clock arrival from' $(CHECK_DIR)/sram_window_no_flop_bad.log > /dev/null \
	    && grep -x 'Bad input: failed on exactly its spoiled items: registers' $(CHECK_DIR)/sram_window_no_flop_bad.log \
	    || { echo "check-sram-window-no-flop-bad: expected the flop search alone to fail"; exit 1; }
	@echo "check-sram-window-no-flop-bad: the check failed on the missing flops, as it must"

# Sign-off's FF parasitics without every 100th net: the check must fail on
# the annotation at FF. The copy is removed once read.
check-sram-window-spef-bad: scripts/check_sram_window.tcl tests/cases/sram_hold_faults_spef.tcl
	@test -n "$(SIGNOFF_RUN)" || { echo "check-sram-window-spef-bad: FAIL, no sign-off run given (SIGNOFF_RUN=DIR)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	tclsh tests/cases/sram_hold_faults_spef.tcl $(SRAM_WINDOW_SPEF_FF) $(CHECK_DIR)/sram_window_spef_bad.spef
	if SRAM_WINDOW_NETLIST=$(SRAM_WINDOW_NETLIST) SRAM_WINDOW_SPEF_SS=$(SRAM_WINDOW_SPEF_SS) \
	    SRAM_WINDOW_SPEF_FF=$(CHECK_DIR)/sram_window_spef_bad.spef $(PNR_COMMAND) scripts/check_sram_window.tcl \
	    > $(CHECK_DIR)/sram_window_spef_bad.log 2>&1; then \
	    echo "check-sram-window-spef-bad: the check passed parasitics without some nets"; exit 1; fi
	rm -f $(CHECK_DIR)/sram_window_spef_bad.spef
	grep '^FAIL' $(CHECK_DIR)/sram_window_spef_bad.log
	grep -qE '^FAIL  annotation: [0-9]+ nets of .* lack parasitics in $(CHECK_DIR)/sram_window_spef_bad.spef,' $(CHECK_DIR)/sram_window_spef_bad.log \
	    && [ $$(grep -c '^FAIL' $(CHECK_DIR)/sram_window_spef_bad.log) -eq 1 ] \
	    || { echo "check-sram-window-spef-bad: expected the FF annotation alone to fail"; exit 1; }
	@echo "check-sram-window-spef-bad: the check failed on the parasitics without some nets, as it must"

# Mutants of changed RTL lines, each patched into a copy of the RTL: a test
# of the bench must fail on every one. $(1) is the patch folder, $(2) the
# bench test, $(3) the name in messages.
define mutants_recipe
	rm -rf $(CHECK_DIR)/$(notdir $(1))
	mkdir -p $(CHECK_DIR)/$(notdir $(1))
	@count=0; for patch in $(1)/*.patch; do \
	    name=$$(basename $$patch .patch); dir=$(CHECK_DIR)/$(notdir $(1))/$$name; \
	    mkdir -p $$dir; cp -r $(RTL_DIR) $$dir/rtl; \
	    patch -s -d $$dir -p1 < $$patch || { echo "$(3): FAIL, $$patch does not apply"; exit 1; }; \
	    if $(call sim_command,$(BENCH_TOP),$(wildcard sim/*.v) $(addprefix $$dir/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES)) \
	        +test=$(2) > $$dir/sim.log 2>&1; then \
	        echo "$(3): FAIL, mutant $$name survives"; exit 1; fi; \
	    grep -q '^BENCH MISMATCH' $$dir/sim.log || { echo "$(3): FAIL, mutant $$name ended without a mismatch"; exit 1; }; \
	    echo "mutant $$name: killed, $$(grep -c '^BENCH MISMATCH' $$dir/sim.log) mismatches"; count=$$((count + 1)); \
	done; \
	[ $$count -gt 0 ] || { echo "$(3): FAIL, no mutant found"; exit 1; }; \
	echo "$(3): PASS, $$count of $$count killed"
endef

# The uncodable AMVP candidate is excluded, not skipped: group skip_rule.
skip-rule-mutants: $(SIM_FILES) $(wildcard tests/cases/skip_rule_mutants/*.patch)
	$(call mutants_recipe,tests/cases/skip_rule_mutants,skip_rule,skip rule mutants)

# Half-way points round toward zero: the data group, whose half-way cases
# tell the rounding's carry-in and bias at each precision.
rounding-mutants: $(SIM_FILES) $(wildcard tests/cases/rounding_mutants/*.patch)
	$(call mutants_recipe,tests/cases/rounding_mutants,data_cases,rounding mutants)

.PHONY: skip-rule-mutants rounding-mutants
