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
        finish-part gds-part gds-top check-gds-bad synth-top place-top dplace-top cts-top route-top finish-top \
        check-floorplan-part check-floorplan-top check-floorplan-bad images-part \
        images-top images-routed cases \
        clean FORCE
.DELETE_ON_ERROR:

all: dplace-part dplace-top

# ---------------------------------------------------------------- input stamps
# A stage reruns when the md5 of its inputs changes, never for a date alone.
# The new sum is written under the shell's process number, so that two makes
# that check the same stage at once never share the file.
define stamp
@mkdir -p $(@D)/reports $(@D)/logs
@md5sum $(filter-out FORCE,$^) > $@.new.$$$$; \
 if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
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
# $(1) block, $(2) stage script, $(3) input, $(4) output, $(5) further inputs.
# The clear-arc constraints are inputs of the stages that read them: every
# stage of the top, and the partition's finish stage.
CLEAR_PART = sdc/snf_part_clear.sdc sdc/clear_pins.tcl
CLEAR_TOP  = sdc/snf_top_clear.sdc sdc/clear_pins.tcl

define stage_rule
$(BUILD)/$(1)/$(2).md5: $(3) flow/lib/$(2).tcl $$(LIB_TCL) flow/$(1)/setup.tcl \
                        $$(filter-out %_clear.sdc,$$(wildcard sdc/$(1)_*.sdc)) $(5) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(2).md5
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) \
	  $$(OPENROAD) -log $(BUILD)/$(1)/logs/$(2).log flow/lib/$(2).tcl
endef

# The route stage's detailed routing runs in sessions of their own, each a
# stage with its own stamp: $(1) block, $(2) session script, $(3) input,
# $(4) output, $(5) further inputs. The global route stage writes the
# router's pass limit beside its database.
define session_rule
$(BUILD)/$(1)/$(2).md5: $(BUILD)/$(1)/$(3) $(BUILD)/$(1)/5_1_groute.iter flow/lib/$(2).tcl $$(LIB_TCL) \
                        flow/$(1)/setup.tcl $$(filter-out %_clear.sdc,$$(wildcard sdc/$(1)_*.sdc)) $(5) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(2).md5
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) SESSION_IN=$(BUILD)/$(1)/$(3) SESSION_OUT=$$@ \
	  ROUTE_END_ITER=$$$$(cat $(BUILD)/$(1)/5_1_groute.iter) REPAIR_STAGE=route \
	  $$(OPENROAD) -log $(BUILD)/$(1)/logs/$(2).log flow/lib/$(2).tcl
endef

$(BUILD)/%/5_1_groute.iter: $(BUILD)/%/5_1_groute.odb
	test -s $@

PART_ABSTRACT = $(PART)/views/snf_part.lef $(PART)/views/snf_part_slow.lib \
                $(PART)/views/snf_part_typ.lib \
                $(PART)/views/snf_part_fast.lib

$(eval $(call stage_rule,snf_part,floorplan,$(PART)/1_synth.v,2_floorplan.odb,flow/snf_part/floorplan.tcl))
$(eval $(call stage_rule,snf_part,place,$(PART)/2_floorplan.odb,3_place.odb,flow/snf_part/eco.tcl))
$(eval $(call stage_rule,snf_part,dplace,$(PART)/3_place.odb,3_dplace.odb,flow/snf_part/eco.tcl))
$(eval $(call stage_rule,snf_part,cts,$(PART)/3_dplace.odb,4_cts.odb,flow/snf_part/clock.tcl flow/snf_part/eco.tcl))
$(eval $(call stage_rule,snf_part,route,$(PART)/4_cts.odb,5_1_groute.odb,flow/snf_part/clock.tcl flow/snf_part/eco.tcl flow/lib/extract.tcl flow/lib/crossings.tcl flow/lib/clock_guides.tcl))
$(eval $(call session_rule,snf_part,route_tree,5_1_groute.odb,5_2_tree.odb,flow/snf_part/clock.tcl flow/lib/clock_guides.tcl))
$(eval $(call session_rule,snf_part,route_detail,5_2_tree.odb,5_3_detail.odb,flow/snf_part/clock.tcl flow/snf_part/eco.tcl flow/lib/extract.tcl flow/lib/crossings.tcl flow/lib/clock_guides.tcl))
$(eval $(call session_rule,snf_part,route_repair,5_3_detail.odb,5_4_repair.odb,flow/snf_part/clock.tcl flow/snf_part/eco.tcl flow/lib/extract.tcl flow/lib/clock_guides.tcl))
$(eval $(call session_rule,snf_part,route_fix,5_4_repair.odb,5_route.odb,flow/snf_part/clock.tcl flow/snf_part/eco.tcl flow/lib/extract.tcl flow/lib/clock_guides.tcl))
$(eval $(call stage_rule,snf_part,finish,$(PART)/5_route.odb,6_3_fix.odb,flow/snf_part/clock.tcl flow/snf_part/eco.tcl flow/lib/extract.tcl flow/lib/extract_copy.tcl flow/lib/crossings.tcl flow/lib/clock_guides.tcl flow/lib/route_repair.tcl flow/lib/route_fix.tcl flow/lib/finish_handoff.tcl flow/lib/misses.tcl $(CLEAR_PART)))
$(eval $(call stage_rule,snf_part,late_eco,$(PART)/6_3_fix.odb,6_final.odb,flow/snf_part/clock.tcl flow/snf_part/eco.tcl flow/lib/ties.tcl flow/lib/extract.tcl flow/lib/clock_guides.tcl flow/lib/finish_handoff.tcl flow/lib/misses.tcl $(CLEAR_PART)))

$(eval $(call stage_rule,snf_top,floorplan,$(TOP)/1_synth.v,2_floorplan.odb,flow/snf_top/floorplan.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call stage_rule,snf_top,place,$(TOP)/2_floorplan.odb,3_place.odb,flow/snf_top/eco.tcl flow/lib/ties.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call stage_rule,snf_top,dplace,$(TOP)/3_place.odb,3_dplace.odb,flow/snf_top/eco.tcl flow/lib/ties.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call stage_rule,snf_top,cts,$(TOP)/3_dplace.odb,4_cts.odb,flow/snf_top/clock.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call stage_rule,snf_top,route,$(TOP)/4_cts.odb,5_1_groute.odb,flow/snf_top/clock.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl flow/snf_top/route_rc.tcl flow/lib/extract.tcl flow/lib/crossings.tcl flow/lib/clock_guides.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call session_rule,snf_top,route_tree,5_1_groute.odb,5_2_tree.odb,flow/snf_top/clock.tcl flow/lib/clock_guides.tcl $(PART_ABSTRACT)))
$(eval $(call session_rule,snf_top,route_detail,5_2_tree.odb,5_3_detail.odb,flow/snf_top/clock.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl flow/lib/extract.tcl flow/lib/crossings.tcl flow/lib/clock_guides.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call session_rule,snf_top,route_repair,5_3_detail.odb,5_4_repair.odb,flow/snf_top/clock.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl flow/lib/extract.tcl flow/lib/clock_guides.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call session_rule,snf_top,route_fix,5_4_repair.odb,5_route.odb,flow/snf_top/clock.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl flow/lib/extract.tcl flow/lib/clock_guides.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call stage_rule,snf_top,finish,$(TOP)/5_route.odb,6_3_fix.odb,flow/snf_top/clock.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl flow/lib/extract.tcl flow/lib/extract_copy.tcl flow/lib/crossings.tcl flow/lib/clock_guides.tcl flow/lib/route_repair.tcl flow/lib/route_fix.tcl flow/lib/finish_handoff.tcl flow/lib/misses.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))
$(eval $(call stage_rule,snf_top,late_eco,$(TOP)/6_3_fix.odb,6_final.odb,flow/snf_top/clock.tcl flow/snf_top/eco.tcl flow/lib/ties.tcl flow/lib/extract.tcl flow/lib/clock_guides.tcl flow/lib/finish_handoff.tcl flow/lib/misses.tcl $(PART_ABSTRACT) $(CLEAR_TOP)))

# ---------------------------------------------------------------- GDS
# KLayout streams the final DEF and merges the kit's cell and SRAM layouts.
PYTHON_EXE ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# $(1) block, $(2) SRAM masters, $(3) further LEF, $(4) further GDS. The
# technology LEF is the one that the final stage writes, which holds the
# grid's own vias.
define gds_rule
GDS_ARGS_$(1) = --def $(BUILD)/$(1)/6_final.def --top $(1) \
  --lef $(BUILD)/$(1)/6_final_tech.lef $$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        $$(foreach m,$(2),$$(KIT_REF)/sg13g2_sram/lef/$$(m).lef) $(3) \
  --gds $$(GDS_CELLS) $$(foreach m,$(2),$$(KIT_REF)/sg13g2_sram/gds/$$(m).gds) $(4)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/lib/gds.py
	$$(PYTHON_EXE) flow/lib/gds.py $$(GDS_ARGS_$(1)) --out $$@ 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
endef

PART_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAMS  = RM_IHPSG13_2P_256x32_c2_bm_bist

$(eval $(call gds_rule,snf_part,$(PART_SRAMS)))
$(eval $(call gds_rule,snf_top,$(TOP_SRAMS),$(PART)/views/snf_part.lef,$(PART)/6_final.gds))

# The stream must refuse a DEF whose rail stack vias have no definition:
# with the kit's technology LEF in place of the written one, it fails.
check-gds-bad: $(PART)/6_final.gds
	! $(PYTHON_EXE) flow/lib/gds.py $(subst $(PART)/6_final_tech.lef,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(GDS_ARGS_snf_part)) \
	  --out $(PART)/bad.gds

# ---------------------------------------------------------------- partition abstract
# Views come from the final routed database and its parasitics, one corner
# per session, so that each view keeps its own clock-to-output. Until the
# partition routes clean, PART_VIEWS=4_cts writes them from the clock tree
# stage with estimated parasitics.
PART_VIEWS ?= 6_final

$(PART)/abstract.md5: $(PART)/$(PART_VIEWS).odb flow/lib/abstract.tcl $(LIB_TCL) \
                      flow/snf_part/setup.tcl sdc/snf_part_views.sdc sdc/snf_part_func_case.sdc FORCE
	$(stamp)

$(PART_ABSTRACT) &: $(PART)/abstract.md5
	@mkdir -p $(PART)/views
	for corner in slow typ fast; do \
	  BLOCK=snf_part BUILD_DIR=$(PART) CORNER=$$corner VIEWS_FROM=$(PART_VIEWS) \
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
finish-part:   $(PART)/6_final.odb $(PART)/6_final.gds
gds-part:      $(PART)/6_final.gds

synth-top:     $(TOP)/1_synth.v
place-top:     $(TOP)/3_place.odb
dplace-top:    $(TOP)/3_dplace.odb
cts-top:       $(TOP)/4_cts.odb
route-top:     $(TOP)/5_route.odb
finish-top:    $(TOP)/6_final.odb $(TOP)/6_final.gds
gds-top:       $(TOP)/6_final.gds

# The picture is cut to 32 colors to keep it small in the repository.
images-part: $(PART)/3_dplace.odb
	QT_QPA_PLATFORM=offscreen BLOCK=snf_part BUILD_DIR=$(PART) \
	  $(OPENROAD) -log $(PART)/logs/image.log flow/lib/image.tcl
	convert runs/snf_part_placed.png -colors 32 runs/snf_part_placed.png

images-top: $(TOP)/3_dplace.odb
	QT_QPA_PLATFORM=offscreen BLOCK=snf_top BUILD_DIR=$(TOP) \
	  $(OPENROAD) -log $(TOP)/logs/image.log flow/lib/image.tcl
	convert runs/snf_top_placed.png -colors 32 runs/snf_top_placed.png

images-routed: $(PART)/6_final.odb $(TOP)/6_final.odb
	for level in snf_part snf_top; do \
	  QT_QPA_PLATFORM=offscreen BLOCK=$$level BUILD_DIR=$(BUILD)/$$level IMAGE_FROM=6_final \
	    $(OPENROAD) -log $(BUILD)/$$level/logs/image_routed.log flow/lib/image.tcl || exit 1; \
	  convert runs/$${level}_routed.png -colors 32 runs/$${level}_routed.png || exit 1; \
	done

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON_EXE) scripts/antenna_case.py --out tests/cases/antenna/antenna_case.gds

clean:
	rm -rf $(PART) $(TOP)

# ---------------------------------------------------------------- project checks and simulations
include mk/checks.mk mk/sim.mk mk/handoff.mk

SIGNOFF_JOBS      ?= 12
PART_SIGNOFF_JOBS ?= 6

# ---------------------------------------------------------------- sign-off
# Every level is rebuilt to GDS, the partition's views are written from its
# final database, and the sign-off and the project's checks run on that
# build. Each step runs even when an earlier one fails, and the target
# fails if any did. The partition's sign-off runs while the top is built,
# with its output in a log that is shown once both have ended.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) finish-part abstract-part || status=1; \
	mkdir -p $(BUILD)/signoff; \
	signoff run signoff/snf_part.toml -j $(PART_SIGNOFF_JOBS) --out $(BUILD)/signoff/snf_part \
	  > $(BUILD)/signoff/snf_part.log 2>&1 & part=$$!; \
	$(MAKE) finish-top || status=1; \
	wait $$part || status=1; \
	cat $(BUILD)/signoff/snf_part.log; \
	signoff run signoff/snf_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/snf_top || status=1; \
	for check in flat-timing rule-counts level-figures scan-shift reset-x drc-nested antenna-strict; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- continuous integration
# The README's test command. Cases must equal the generator's output, and
# every step stops the run on failure. The four-state reset simulation runs
# on the RTL and is seen to fail on its damaged copies. The floorplan check
# reads the legal placement, because halos and padding are judged only on
# legal positions.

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
	$(MAKE) reset-x reset-x-bad antenna-strict-bad

ci-place: $(PART)/3_dplace.odb $(TOP)/1_synth.v
	signoff run signoff/snf_part.toml --early $(PART)/3_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_part_early
	signoff run signoff/snf_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_top_early
	$(MAKE) check-floorplan-part STAGE=3_dplace
	$(MAKE) check-floorplan-bad STAGE=3_dplace
