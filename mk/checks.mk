# ============================================================================
# checks.mk : project checks on the built levels
# ============================================================================

# CHECK_STAGE picks the databases (6_final by default). The final stage
# brings its own netlists and SPEF. Any earlier stage gets them written
# from its database with parasitics estimated from placement, under
# $(CHECKS)/placed, and the clock layer rule is judged only on the nets
# that are routed.
CHECK_STAGE ?= 6_final
CHECK_JOBS  ?= 4
CHECKS       = $(BUILD)/checks
STA          = sta -no_init -no_splash -exit -threads 1
CHECK_TOOL   = openroad -no_init -no_splash -exit -threads 1

ifeq ($(CHECK_STAGE),6_final)
CHECK_LEVELS = $(BUILD)
CHECK_INPUTS =
else
CHECK_LEVELS = $(CHECKS)/placed
CHECK_INPUTS = $(CHECKS)/placed/snf_part/$(CHECK_STAGE).v $(CHECKS)/placed/snf_top/$(CHECK_STAGE).v
endif
CHECK_ROUTED = $(if $(filter $(CHECK_STAGE),5_route 6_final),1,0)

.PHONY: flat-timing flat-timing-bad rule-counts rule-counts-bad level-figures \
        level-figures-bad level-figures-bad-clock placed-views

# ---------------------------------------------------------------- placed views
# The database is tested in the recipe, not named as a prerequisite, so
# that a check never starts a flow stage. The views are written again
# only when the database is newer.
$(CHECKS)/placed/%/$(CHECK_STAGE).v: FORCE
	@test -s $(BUILD)/$*/$(CHECK_STAGE).odb || { echo "missing $(BUILD)/$*/$(CHECK_STAGE).odb"; exit 1; }
	@if [ ! -s $@ ] || [ $(BUILD)/$*/$(CHECK_STAGE).odb -nt $@ ]; then \
	  mkdir -p $(@D) && \
	  BLOCK=$* BUILD_DIR=$(BUILD)/$* STAGE=$(CHECK_STAGE) OUT_DIR=$(CHECKS)/placed THREADS=1 \
	    $(CHECK_TOOL) -log $(@D)/placed_views.log scripts/placed_views.tcl > /dev/null || exit 1; \
	fi

placed-views: $(CHECK_INPUTS)

# ---------------------------------------------------------------- flat timing
# The summary gives the verdict from what every session left, so a failing
# session does not stop the others.
FLAT_DIR      = $(CHECKS)/flat_timing
FLAT_SESSIONS = $(foreach scope,flat view,$(foreach mode,func shift,$(foreach corner,slow fast,$(scope)_$(mode)_$(corner))))
FLAT_ENV      = STAGE=$(CHECK_STAGE) LEVELS=$(CHECK_LEVELS) VIEWS=$(BUILD)/snf_part/views

flat-session-%:
	@mkdir -p $(FLAT_DIR)
	SCOPE=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) \
	  $(FLAT_ENV) OUT_DIR=$(FLAT_DIR) $(STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1

flat-timing: $(CHECK_INPUTS)
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/*.tsv $(FLAT_DIR)/*.rpt
	-$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	SCOPE=summary OUT_DIR=$(FLAT_DIR) $(STA) scripts/flat_timing.tcl

# Missing SPEF, a copy without parasitics, a constraint matching nothing,
# clear arcs turned off
FLAT_BAD = $(CHECKS)/flat_timing_bad

flat-timing-bad: $(CHECK_INPUTS)
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/levels/snf_part $(FLAT_BAD)/levels/snf_top
	ln -sf $(abspath $(CHECK_LEVELS))/snf_top/$(CHECK_STAGE).v $(abspath $(CHECK_LEVELS))/snf_top/$(CHECK_STAGE)_slow.spef \
	  $(FLAT_BAD)/levels/snf_top/
	ln -sf $(abspath $(CHECK_LEVELS))/snf_part/$(CHECK_STAGE).v $(FLAT_BAD)/levels/snf_part/
	! SCOPE=flat MODE=func CORNER=slow STAGE=$(CHECK_STAGE) LEVELS=$(FLAT_BAD)/levels OUT_DIR=$(FLAT_BAD) \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_BAD)/missing.log 2>&1
	grep -q "missing input .*snf_part/$(CHECK_STAGE)_slow.spef" $(FLAT_BAD)/missing.log
	( ! SCOPE=flat MODE=func CORNER=slow $(FLAT_ENV) OUT_DIR=$(FLAT_BAD)/spef CHECK_DAMAGE=spef \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_BAD)/spef.log 2>&1 ) & spef=$$!; \
	( ! SCOPE=flat MODE=func CORNER=slow $(FLAT_ENV) OUT_DIR=$(FLAT_BAD)/sdc CHECK_DAMAGE=sdc \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_BAD)/sdc.log 2>&1 ) & sdc=$$!; \
	( ! SCOPE=flat MODE=func CORNER=slow $(FLAT_ENV) OUT_DIR=$(FLAT_BAD)/clear CHECK_DAMAGE=clear \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_BAD)/clear.log 2>&1 ) & clear=$$!; \
	wait $$spef; spef=$$?; wait $$sdc; sdc=$$?; wait $$clear; clear=$$?; \
	test $$spef -eq 0 && test $$sdc -eq 0 && test $$clear -eq 0
	grep -q "parasitics  *FAIL" $(FLAT_BAD)/spef.log
	grep -q "constraints  *FAIL" $(FLAT_BAD)/sdc.log
	grep -q "clear  *FAIL" $(FLAT_BAD)/clear.log
	@echo "flat-timing-bad: every damaged input failed"

# ---------------------------------------------------------------- rule counts
RULE_DIR = $(CHECKS)/rule_counts
RULE_ENV = BLOCK=snf_top BUILD_DIR=$(BUILD)/snf_top STAGE=$(CHECK_STAGE) ROUTED=$(CHECK_ROUTED) THREADS=1

rule-counts:
	@mkdir -p $(RULE_DIR)
	$(RULE_ENV) OUT_DIR=$(RULE_DIR) $(CHECK_TOOL) -log $(RULE_DIR)/rule_counts.log scripts/rule_counts.tcl

# One fault of each rule in the partition, in memory
rule-counts-bad:
	@mkdir -p $(CHECKS)/rule_counts_bad
	! $(RULE_ENV) OUT_DIR=$(CHECKS)/rule_counts_bad CHECK_DAMAGE=1 \
	  $(CHECK_TOOL) -log $(CHECKS)/rule_counts_bad/rule_counts.log scripts/rule_counts.tcl
	for level in snf_part assembled; do \
	  for rule in clock_layers padding reserved_metal5; do \
	    grep -q "rule_counts.$$level.$$rule  *FAIL" $(CHECKS)/rule_counts_bad/rule_counts.log || exit 1; \
	  done; \
	done
	@echo "rule-counts-bad: every damaged rule failed"

# ---------------------------------------------------------------- level figures
# The clock arrivals at port registers come from the flat sessions, so
# flat-timing runs first.
LEVEL_DIR = $(CHECKS)/level_figures
LEVEL_ENV = BLOCK=snf_top BUILD_DIR=$(BUILD)/snf_top STAGE=$(CHECK_STAGE) NETLISTS=$(CHECK_LEVELS) \
            FLAT_DIR=$(FLAT_DIR) THREADS=1

level-figures: $(CHECK_INPUTS)
	@mkdir -p $(LEVEL_DIR)
	$(LEVEL_ENV) OUT_DIR=$(LEVEL_DIR) $(CHECK_TOOL) -log $(LEVEL_DIR)/level_figures.log scripts/level_figures.tcl

# A chain cut open in memory, without the clock figures, so that no flat
# session is needed
level-figures-bad: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS)/level_figures_bad
	! $(LEVEL_ENV) OUT_DIR=$(CHECKS)/level_figures_bad CHECK_DAMAGE=chain LATENCY_SESSIONS= \
	  $(CHECK_TOOL) -log $(CHECKS)/level_figures_bad/level_figures.log scripts/level_figures.tcl
	grep -q "level_figures.chains  *FAIL" $(CHECKS)/level_figures_bad/level_figures.log
	@echo "level-figures-bad: the cut chain failed"

# A boundary register clocked late in memory must be named as the worst of
# its group. This needs the flat session of func at slow.
LEVEL_BAD_CLOCK = $(CHECKS)/level_figures_bad_clock

level-figures-bad-clock: $(CHECK_INPUTS)
	@mkdir -p $(LEVEL_BAD_CLOCK)
	grep -q "^stage $(CHECK_STAGE) " $(FLAT_DIR)/flat_func_slow_latency.tsv 2>/dev/null \
	  || $(MAKE) --no-print-directory flat-session-flat_func_slow \
	  || grep -q "^stage $(CHECK_STAGE) " $(FLAT_DIR)/flat_func_slow_latency.tsv
	! $(LEVEL_ENV) OUT_DIR=$(LEVEL_BAD_CLOCK) CHECK_DAMAGE=clock LATENCY_SESSIONS=func_slow \
	  $(CHECK_TOOL) -log $(LEVEL_BAD_CLOCK)/level_figures.log scripts/level_figures.tcl
	grep -q "level_figures.port_clock  *FAIL" $(LEVEL_BAD_CLOCK)/level_figures.log
	name=$$(sed -n 's/^damage: \(.*\) clocked .* later$$/\1/p' $(LEVEL_BAD_CLOCK)/level_figures.log); \
	  test -n "$$name" && grep -F " $$name" $(LEVEL_BAD_CLOCK)/level_figures.rpt | grep -q "^core_clk *boundary_in *u_part0"
	@echo "level-figures-bad-clock: the late register failed"

# ---------------------------------------------------------------- nested SRAM markers
# The top's DRC reads the layout of the kit's SRAMs inside the partitions,
# which are black boxes at the partition itself. These categories must lie
# only inside those SRAMs. DRC_DIR is the drc folder of a sign-off run of
# the top.
DRC_DIR      ?= $(BUILD)/signoff/snf_top/drc
NESTED_RULES ?= metal1_pin_Offgrid
SRAM_LEF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
NESTED_ARGS   = --top-def $(BUILD)/snf_top/6_final.def --partition-def $(BUILD)/snf_part/6_final.def \
                --lef $(foreach m,$(PART_SRAMS),$(SRAM_LEF)/$(m).lef) --nested $(NESTED_RULES)

.PHONY: drc-nested drc-nested-bad
drc-nested:
	$(PYTHON) scripts/drc_nested.py $(NESTED_ARGS) --markers $(wildcard $(DRC_DIR)/*.lyrdb)

# A marker of the same rule in the south strip must fail the check.
drc-nested-bad:
	! $(PYTHON) scripts/drc_nested.py $(NESTED_ARGS) --markers tests/cases/drc_nested/stray_offgrid.lyrdb
	@echo "drc-nested-bad: the stray marker failed the check"

# ---------------------------------------------------------------- strict antenna ratios
# The GDS of each level, with the metal and gates inside its macros, under
# the kit's antenna rules where a diffusion counts only from the layer that
# joins it. The case holds two gates that must fail and one that must pass.
ANTENNA_THREADS ?= 8
ANTENNA_DIR      = $(CHECKS)/antenna

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: antenna-strict-snf_part antenna-strict-snf_top

antenna-strict-%: FORCE
	$(PYTHON) scripts/antenna_strict.py --gds $(BUILD)/$*/6_final.gds --top $* \
	  --out $(ANTENNA_DIR)/$* --threads $(ANTENNA_THREADS)

antenna-strict-bad:
	@mkdir -p $(ANTENNA_DIR)
	! $(PYTHON) scripts/antenna_strict.py --gds tests/cases/antenna/antenna_case.gds \
	  --top antenna_case --out $(ANTENNA_DIR)/case --threads 2 | tee $(ANTENNA_DIR)/case.log
	grep -q '^ANTENNA STRICT FAIL: 2 gates' $(ANTENNA_DIR)/case.log
	grep -q 'gate (0,0;' $(ANTENNA_DIR)/case.log
	grep -q 'gate (40,0;' $(ANTENNA_DIR)/case.log
	@echo "antenna-strict-bad: the case's two unprotected gates failed the check"
