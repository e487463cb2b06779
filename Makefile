# ============================================================================
# Makefile : SNF build from RTL to placed partition and top
# ============================================================================

SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c
BUILD            ?= build
RTL_DIR          ?= rtl
THREADS          ?= 8
PYTHON           ?= python3
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS

RTL_FILES = $(RTL_DIR)/snf_pkg.sv \
            $(sort $(filter-out $(RTL_DIR)/snf_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
LIB_TCL   = flow/lib/common.tcl flow/lib/checks.tcl flow/lib/grid.tcl flow/lib/scan.tcl
YOSYS     = yosys -q
OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)

PART = $(BUILD)/snf_part
TOP  = $(BUILD)/snf_top

.PHONY: all synth-part place-part dplace-part abstract-part cts-part route-part \
        finish-part synth-top place-top dplace-top cts-top route-top finish-top \
        check-floorplan-part check-floorplan-top check-floorplan-bad images-part \
        images-top cases \
        clean FORCE
.DELETE_ON_ERROR:

all: dplace-part dplace-top

# ---------------------------------------------------------------- input stamps
# A stage reruns when the md5 of its inputs changes, never for a date alone.
define stamp
@mkdir -p $(@D)/reports $(@D)/logs
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------- synthesis
define synth_rule
$(BUILD)/$(1)/synth.md5: $$(RTL_FILES) flow/lib/synth.tcl flow/$(1)/synth.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.md5
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$$(RTL_FILES)" \
	  $$(YOSYS) -l $(BUILD)/$(1)/logs/1_synth.log -c flow/lib/synth.tcl
endef

$(eval $(call synth_rule,snf_part))
$(eval $(call synth_rule,snf_top))

# ---------------------------------------------------------------- physical stages
# $(1) block, $(2) stage script, $(3) input, $(4) output, $(5) further inputs
define stage_rule
$(BUILD)/$(1)/$(2).md5: $(3) flow/lib/$(2).tcl $$(LIB_TCL) flow/$(1)/setup.tcl \
                        $$(wildcard sdc/$(1)_*.sdc) $(5) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(2).md5
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) \
	  $$(OPENROAD) -log $(BUILD)/$(1)/logs/$(2).log flow/lib/$(2).tcl
endef

PART_ABSTRACT = $(PART)/views/snf_part.lef $(PART)/views/snf_part_slow.lib \
                $(PART)/views/snf_part_typ.lib \
                $(PART)/views/snf_part_fast.lib

$(eval $(call stage_rule,snf_part,floorplan,$(PART)/1_synth.v,2_floorplan.odb,flow/snf_part/floorplan.tcl))
$(eval $(call stage_rule,snf_part,place,$(PART)/2_floorplan.odb,3_place.odb))
$(eval $(call stage_rule,snf_part,dplace,$(PART)/3_place.odb,3_dplace.odb))
$(eval $(call stage_rule,snf_part,cts,$(PART)/3_dplace.odb,4_cts.odb,flow/snf_part/clock.tcl))
$(eval $(call stage_rule,snf_part,route,$(PART)/4_cts.odb,5_route.odb))
$(eval $(call stage_rule,snf_part,finish,$(PART)/5_route.odb,6_final.odb,flow/snf_part/eco.tcl))

$(eval $(call stage_rule,snf_top,floorplan,$(TOP)/1_synth.v,2_floorplan.odb,flow/snf_top/floorplan.tcl $(PART_ABSTRACT)))
$(eval $(call stage_rule,snf_top,place,$(TOP)/2_floorplan.odb,3_place.odb,$(PART_ABSTRACT)))
$(eval $(call stage_rule,snf_top,dplace,$(TOP)/3_place.odb,3_dplace.odb,$(PART_ABSTRACT)))
$(eval $(call stage_rule,snf_top,cts,$(TOP)/3_dplace.odb,4_cts.odb,flow/snf_top/clock.tcl $(PART_ABSTRACT)))
$(eval $(call stage_rule,snf_top,route,$(TOP)/4_cts.odb,5_route.odb,$(PART_ABSTRACT)))
$(eval $(call stage_rule,snf_top,finish,$(TOP)/5_route.odb,6_final.odb,flow/snf_top/eco.tcl $(PART_ABSTRACT)))

# ---------------------------------------------------------------- partition abstract
# One corner per session, so that each view keeps its own clock-to-output.
$(PART)/abstract.md5: $(PART)/3_dplace.odb flow/lib/abstract.tcl $(LIB_TCL) \
                      flow/snf_part/setup.tcl sdc/snf_part_views.sdc sdc/snf_part_func_case.sdc FORCE
	$(stamp)

$(PART_ABSTRACT) &: $(PART)/abstract.md5
	@mkdir -p $(PART)/views
	for corner in slow typ fast; do \
	  BLOCK=snf_part BUILD_DIR=$(PART) CORNER=$$corner \
	    $(OPENROAD) -log $(PART)/logs/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

# ---------------------------------------------------------------- floorplan check
# STAGE picks the database (3_place by default). check-floorplan-bad turns a
# macro and moves the clock pin in memory first, and passes only when the
# check fails.
STAGE ?= 3_place

check-floorplan-part: $(PART)/$(STAGE).odb
	BLOCK=snf_part BUILD_DIR=$(PART) ODB=$< \
	  $(OPENROAD) -log $(PART)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/$(STAGE).odb
	BLOCK=snf_top BUILD_DIR=$(TOP) ODB=$< \
	  $(OPENROAD) -log $(TOP)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-bad: $(PART)/$(STAGE).odb
	! BLOCK=snf_part BUILD_DIR=$(PART) ODB=$< CHECK_DAMAGE=1 \
	  $(OPENROAD) -log $(PART)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl

# ---------------------------------------------------------------- targets
synth-part:    $(PART)/1_synth.v
place-part:    $(PART)/3_place.odb
dplace-part:   $(PART)/3_dplace.odb
abstract-part: $(PART_ABSTRACT)
cts-part:      $(PART)/4_cts.odb
route-part:    $(PART)/5_route.odb
finish-part:   $(PART)/6_final.odb

synth-top:     $(TOP)/1_synth.v
place-top:     $(TOP)/3_place.odb
dplace-top:    $(TOP)/3_dplace.odb
cts-top:       $(TOP)/4_cts.odb
route-top:     $(TOP)/5_route.odb
finish-top:    $(TOP)/6_final.odb

# The picture is cut to 32 colors to keep it small in the repository.
images-part: $(PART)/3_dplace.odb
	QT_QPA_PLATFORM=offscreen BLOCK=snf_part BUILD_DIR=$(PART) \
	  $(OPENROAD) -log $(PART)/logs/image.log flow/lib/image.tcl
	convert runs/snf_part_placed.png -colors 32 runs/snf_part_placed.png

images-top: $(TOP)/3_dplace.odb
	QT_QPA_PLATFORM=offscreen BLOCK=snf_top BUILD_DIR=$(TOP) \
	  $(OPENROAD) -log $(TOP)/logs/image.log flow/lib/image.tcl
	convert runs/snf_top_placed.png -colors 32 runs/snf_top_placed.png

cases:
	$(PYTHON) model/gen_cases.py

clean:
	rm -rf $(PART) $(TOP)

# ---------------------------------------------------------------- project checks and simulations
include mk/checks.mk mk/sim.mk

# ---------------------------------------------------------------- continuous integration
# The README's test command. Cases must equal the generator's output, and
# every step stops the run on failure. The four-state reset simulation runs
# on the RTL and is seen to fail on its damaged copies. The floorplan check
# reads the legal placement, because halos and padding are judged only on
# legal positions.
SIGNOFF_JOBS ?= 12

.PHONY: ci ci-model ci-function ci-place
ci: ci-model ci-function ci-place

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

ci-function:
	signoff run signoff/snf_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_part
	signoff run signoff/snf_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_top
	$(MAKE) reset-x reset-x-bad

ci-place: $(PART)/3_dplace.odb $(TOP)/1_synth.v
	signoff run signoff/snf_part.toml --early $(PART)/3_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_part_early
	signoff run signoff/snf_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_top_early
	$(MAKE) check-floorplan-part STAGE=3_dplace
	$(MAKE) check-floorplan-bad STAGE=3_dplace
