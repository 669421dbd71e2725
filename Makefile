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

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES   := $(call design_field,d["files"])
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

$(SYNTH_DIR)/synth.sha256: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) FORCE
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
$(FLOW_DIR)/$(1).sha256: $(3) flow/$(1).tcl flow/settings.tcl $(4) FORCE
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

# The placement stage also writes the netlist of the stitched design.
$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

sim:
	$(sim_recipe)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-bench ci-equiv ci-early ci-floorplan ci-floorplan-bad

ci: tools-present ci-bench place ci-equiv ci-early ci-floorplan ci-floorplan-bad
	@echo "ci: all checks passed"

ci-bench:
	signoff run $(CONFIG) -j 4 --only lock,design,bench --out $(CI_DIR)/signoff_bench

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
	@echo "ci-floorplan-bad: the check failed on the spoiled design, as it must"

# ----------------------------------------------------------------------------
# Sign-off and pictures
# ----------------------------------------------------------------------------

signoff: $(NETLIST) $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
	signoff run $(CONFIG) -j 4

picture: $(FLOW_DIR)/3_place.def
	BUILD_DIR=$(FLOW_DIR) PICTURE_STAGE=3_place QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CI_DIR)
