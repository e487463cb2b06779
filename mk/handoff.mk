# ============================================================================
# handoff.mk : hand-off views from the final databases
# ============================================================================

# The hand-off reads the final databases and their views as they stand and
# never starts a flow stage or a check, so nothing here is a prerequisite.
# HANDOFF_RUN names the run that made $(BUILD).
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_BAD     = $(BUILD)/handoff_bad
HANDOFF_THREADS = 2

.PHONY: handoff handoff-bad

handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: set HANDOFF_RUN to the run that made $(BUILD)"; exit 1; }
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD) --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  --threads $(HANDOFF_THREADS)

# ---------------------------------------------------------------- damaged build
# A copy of the build made of links, with one SPEF removed, one Liberty
# older than its database and one insertion file empty. The script also
# takes a supply pin off TopMetal1, an obstruction layer out of the LEF and
# the partition out of the top GDS, in memory. Each fault must be named.
BAD_BUILD = $(HANDOFF_BAD)/build

handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(BAD_BUILD)/checks $(BAD_BUILD)/signoff/snf_part $(BAD_BUILD)/signoff/snf_top
	cp -rs $(abspath $(BUILD))/snf_part $(abspath $(BUILD))/snf_top $(BAD_BUILD)/
	cp -rs $(abspath $(BUILD))/checks/rule_counts $(abspath $(BUILD))/checks/level_figures $(BAD_BUILD)/checks/
	for level in snf_part snf_top; do \
	  ln -s $(abspath $(BUILD))/signoff/$$level/report.json $(BAD_BUILD)/signoff/$$level/ || exit 1; \
	done

	rm $(BAD_BUILD)/snf_top/6_final_fast.spef
	rm $(BAD_BUILD)/snf_part/views/snf_part_slow.lib
	cp $(BUILD)/snf_part/views/snf_part_slow.lib $(BAD_BUILD)/snf_part/views/
	touch -r $(BUILD)/snf_part/1_synth.v $(BAD_BUILD)/snf_part/views/snf_part_slow.lib
	rm $(BAD_BUILD)/snf_part/views/snf_part_fast.insertion
	touch $(BAD_BUILD)/snf_part/views/snf_part_fast.insertion

	! $(PYTHON_EXE) scripts/handoff.py --build $(BAD_BUILD) --out $(HANDOFF_BAD)/handoff --run handoff_bad \
	  --damage > $(HANDOFF_BAD)/handoff.log 2>&1
	cat $(HANDOFF_BAD)/handoff.log
	grep -q "^handoff: missing $(BAD_BUILD)/snf_top/6_final_fast.spef$$" $(HANDOFF_BAD)/handoff.log
	grep -q "^handoff: $(BAD_BUILD)/snf_part/views/snf_part_slow.lib is older than" $(HANDOFF_BAD)/handoff.log
	grep -q "^handoff: empty $(BAD_BUILD)/snf_part/views/snf_part_fast.insertion$$" $(HANDOFF_BAD)/handoff.log
	grep -q "^handoff: .*snf_part.lef has no power pin on TopMetal1$$" $(HANDOFF_BAD)/handoff.log
	grep -q "^handoff: .*snf_part.lef has no obstruction on Metal3$$" $(HANDOFF_BAD)/handoff.log
	grep -q "^handoff: .*snf_top/6_final.gds holds no layout of snf_part$$" $(HANDOFF_BAD)/handoff.log
	test ! -e $(HANDOFF_BAD)/handoff
	@echo "handoff-bad: every damaged view failed the hand-off"
