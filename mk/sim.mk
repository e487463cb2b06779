# ============================================================================
# sim.mk : scan shift, four-state reset and drain simulations
# ============================================================================

SIM_DIR      = $(BUILD)/sim
SIM_TIME     = /usr/bin/time -f "$(1): %e s, %M KB"
SIM_THREADS  = 2
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  = $(addprefix $(SRAM_VERILOG)/RM_IHPSG13_,1P_512x64_c2_bm_bist.v \
                 1P_64x64_c2_bm_bist.v 2P_512x32_c2_bm_bist.v 2P_256x32_c2_bm_bist.v \
                 1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v)
CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_NETLIST = $(SIM_DIR)/cells/sg13g2_cells.v
CELL_MODELS  = $(CELL_NETLIST) tb/models/sg13g2_slgcp_1.v

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-bad reset-x reset-x-bad drain-256

# ---------------------------------------------------------------- cell models
# read_liberty leaves out the clock gates, whose model is in tb/models.
$(CELL_NETLIST): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	$(YOSYS) -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; \
	  write_verilog -noattr $@"

# ---------------------------------------------------------------- scan netlists
# SCAN_STAGE picks the netlist. The final one is taken as written by the
# flow. An earlier stage is written from a copy of its database, because
# later stages rewrite the file in place. The copy replaces the old netlist
# only when it differs, so that the simulator is built again only then.
SCAN_STAGE ?= 6_final
SCAN_SIM   ?= verilator
SCAN_DIR    = $(SIM_DIR)/scan_$(SCAN_STAGE)

define scan_netlist
$(SCAN_DIR)/$(1).v: FORCE
	@mkdir -p $$(@D)
ifeq ($(SCAN_STAGE),6_final)
	@test -f $(BUILD)/$(1)/6_final.v || { echo "scan-shift: $(BUILD)/$(1)/6_final.v is missing"; exit 1; }
	cp $(BUILD)/$(1)/6_final.v $$@.new
else
	@test -f $(BUILD)/$(1)/$(SCAN_STAGE).odb || { echo "scan-shift: $(BUILD)/$(1)/$(SCAN_STAGE).odb is missing"; exit 1; }
	cp $(BUILD)/$(1)/$(SCAN_STAGE).odb $(SCAN_DIR)/$(1).odb
	ODB=$(SCAN_DIR)/$(1).odb NETLIST=$$@.new \
	  openroad -no_init -no_splash -exit -threads 1 -log $(SCAN_DIR)/$(1)_netlist.log scripts/write_netlist.tcl
	rm $(SCAN_DIR)/$(1).odb
endif
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call scan_netlist,snf_part))
$(eval $(call scan_netlist,snf_top))

# ---------------------------------------------------------------- scan shift
# $(1) run folder, $(2) top module, $(3) chains, $(4) netlists, $(5) bench define
#
# Chains are traced from the netlists into the bench's expected lengths.
# Verilator runs from two random start states, since it has no X. Icarus
# (SCAN_SIM=icarus) checks for X as well and takes minutes per level.
define scan_run
	@mkdir -p $(1)
	$(PYTHON) scripts/scan_chains.py --top $(2) --chains $(3) \
	  --include $(1)/scan_chains.svh --report $(1)/chains.txt $(4) | tee $(1)/trace.log
	$(call scan_$(SCAN_SIM),$(1),$(4),$(5))
endef

# The shift runs for about a second, so the C++ is compiled without
# optimization, which takes less than half the time of the default.
define scan_verilator
	$(call SIM_TIME,build) verilator --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
	  --Mdir $(1)/obj --top-module snf_scan_tb -I$(1) $(3) \
	  tb/snf_scan_tb.sv $(2) $(CELL_MODELS) $(SRAM_MODELS) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	tail -1 $(1)/build.log
	for seed in 1 2; do \
	  $(call SIM_TIME,run) $(1)/obj/Vsnf_scan_tb +seed=$$seed \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $(1)/run_$$seed.log 2>&1; \
	  cat $(1)/run_$$seed.log; \
	  grep -q '^SCAN PASS' $(1)/run_$$seed.log || exit 1; \
	done
endef

define scan_icarus
	iverilog -g2012 -o $(1)/scan.vvp -I$(1) $(3) -s snf_scan_tb \
	  tb/snf_scan_tb.sv $(2) $(CELL_MODELS) $(SRAM_MODELS)
	$(call SIM_TIME,run) vvp -n $(1)/scan.vvp > $(1)/run.log 2>&1; cat $(1)/run.log
	grep -q '^SCAN PASS' $(1)/run.log
endef

PART_NETLIST = $(SCAN_DIR)/snf_part.v
TOP_NETLIST  = $(SCAN_DIR)/snf_top.v

scan-shift: scan-shift-part scan-shift-top

scan-shift-part: $(PART_NETLIST) $(CELL_MODELS)
	$(call scan_run,$(SCAN_DIR)/part_$(SCAN_SIM),snf_part,4,$(PART_NETLIST),)

scan-shift-top: $(TOP_NETLIST) $(PART_NETLIST) $(CELL_MODELS)
	$(call scan_run,$(SCAN_DIR)/top_$(SCAN_SIM),snf_top,20,$(TOP_NETLIST) $(PART_NETLIST),-DSCAN_TOP)

# The bad run keeps the lengths traced from the intact partition netlist and
# simulates a copy in which one flop of chain 1 has lost its scan input. It
# passes only when the bench itself reports the failure.
SCAN_BAD_DIR = $(SCAN_DIR)/part_bad_$(SCAN_SIM)

scan-shift-bad: $(PART_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_BAD_DIR)
	rm -f $(SCAN_BAD_DIR)/run*.log
	$(PYTHON) scripts/scan_chains.py --top snf_part --chains 4 \
	  --include $(SCAN_BAD_DIR)/scan_chains.svh --report $(SCAN_BAD_DIR)/chains.txt \
	  --cut 1:700 --damaged $(SCAN_BAD_DIR)/snf_part_cut.v $(PART_NETLIST)
	! $(MAKE) --no-print-directory scan-shift-bad-run
	grep -q '^SCAN FAIL' $(SCAN_BAD_DIR)/run*.log

.PHONY: scan-shift-bad-run
scan-shift-bad-run:
	$(call scan_$(SCAN_SIM),$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/snf_part_cut.v,)

# ---------------------------------------------------------------- reset X
# Icarus runs a copy of the RTL. It rejects an unpacked array assigned whole
# from a net array, so the copy assigns s2_pp in snf_frontend element by
# element.
RESET_X_DIR    = $(SIM_DIR)/reset_x
RESET_X_CYCLES = 30000

define reset_x_run
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	sed -i 's/^\( *\)s2_pp *<= *s1_pp;/\1for (int i = 0; i < 4; i++) s2_pp[i] <= s1_pp[i];/' $(1)/rtl/snf_frontend.sv
	$(2)
	iverilog -g2012 -o $(1)/reset_x.vvp -s snf_reset_x_tb tb/snf_reset_x_tb.sv \
	  $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  > $(1)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/build.log; exit 1; }
	$(call SIM_TIME,run) vvp -n $(1)/reset_x.vvp +cycles=$(RESET_X_CYCLES) > $(1)/run.log 2>&1
	grep -v '  read  ' $(1)/run.log
endef

# One bad copy keeps s_axi_rvalid out of reset, the other takes both resets
# straight from the pins. Each must fail on its own.
define reset_x_damage
	sed -i $(2) $(1)
	! cmp -s rtl/$(notdir $(1)) $(1)
endef

reset-x:
	$(call reset_x_run,$(RESET_X_DIR),)
	grep -q '^RESET-X PASS' $(RESET_X_DIR)/run.log

reset-x-bad:
	$(call reset_x_run,$(RESET_X_DIR)_bad_x,$(call reset_x_damage,$(RESET_X_DIR)_bad_x/rtl/snf_axi_slave.sv,\
	  's/^\( *\)s_axi_rvalid <= 1.b0;/\1s_axi_rvalid <= s_axi_rvalid;/'))
	grep -q '^RESET-X FAIL' $(RESET_X_DIR)_bad_x/run.log
	$(call reset_x_run,$(RESET_X_DIR)_bad_edge,$(call reset_x_damage,$(RESET_X_DIR)_bad_edge/rtl/snf_rstsync.sv,\
	  's/^\( *\)assign rst_out_n *= .*;/\1assign rst_out_n = rst_in_n;/'))
	grep -q '^RESET-X FAIL' $(RESET_X_DIR)_bad_edge/run.log
	grep -q 'changed between' $(RESET_X_DIR)_bad_edge/run.log

# ---------------------------------------------------------------- drain at FFT_LEN 256
# The bench's drain run on a copy of the RTL at the other transform length,
# with its case generated at that length. The bench reads its case from
# tests/cases under the folder it runs in, so the copy's folder holds it.
DRAIN_256_DIR = $(SIM_DIR)/drain_256
BENCH_FLAGS   = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
                -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

drain-256:
	rm -rf $(DRAIN_256_DIR) && mkdir -p $(DRAIN_256_DIR)/rtl
	cp $(RTL_FILES) $(DRAIN_256_DIR)/rtl/
	sed -i 's/^\( *localparam int FFT_LEN *= *\)128;/\1256;/' $(DRAIN_256_DIR)/rtl/snf_pkg.sv
	grep -q 'localparam int FFT_LEN *= *256;' $(DRAIN_256_DIR)/rtl/snf_pkg.sv
	$(PYTHON) model/gen_cases.py drain --fft-len 256 --out $(DRAIN_256_DIR)/tests/cases
	$(call SIM_TIME,build) verilator --binary $(BENCH_FLAGS) -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(DRAIN_256_DIR)/obj --top-module snf_tb \
	  $(addprefix $(DRAIN_256_DIR)/rtl/,$(notdir $(RTL_FILES))) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  tb/snf_tb.sv > $(DRAIN_256_DIR)/build.log 2>&1 || { tail -20 $(DRAIN_256_DIR)/build.log; exit 1; }
	cd $(DRAIN_256_DIR) && $(call SIM_TIME,run) obj/Vsnf_tb +test=drain > run.log 2>&1; cat run.log
	grep -q '^BENCH PASS' $(DRAIN_256_DIR)/run.log
