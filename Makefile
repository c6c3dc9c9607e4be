# Nzega-MEU

.DEFAULT_GOAL := all

# Installed kit and flow, where the environment does not name them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include flow.mk
include handoff.mk
include ci.mk

# Simulation models from the PDK
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FINAL_NETLIST ?= $(SHIP_DIR)/8_final.v
VERIF_DIR ?= $(BUILD_DIR)/verif

# The kit's cell models race behind a clock tree at zero delay, so netlists run on models made from Liberty,
# whose registers update like nonblocking assignments. Liberty has no model of the clock gate.
LIBERTY_CELLS := $(VERIF_DIR)/liberty_cells.v

$(LIBERTY_CELLS): $(CELL_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@"

.PHONY: fourstate fourstate_final fourstate_eco scan_shift scan_shift_eco

# Check from X that no control output is unknown once both resets have fallen, on the RTL
fourstate:
	mkdir -p $(VERIF_DIR)
	$(call simulate,-f $(RTL_LIST) $(SRAM_MODELS) $(CELL_MODELS) tb/fourstate_tb.sv,fourstate_tb,$(VERIF_DIR)/fourstate.log)

# The same check on the shipped base's netlist and on the ECO revision's
fourstate_final: $(LIBERTY_CELLS)
	test -f $(FINAL_NETLIST) || $(MAKE) ship
	$(call simulate,$(LIBERTY_CELLS) tb/clock_gate_cell.sv $(SRAM_MODELS) $(FINAL_NETLIST) tb/fourstate_tb.sv,fourstate_tb,$(VERIF_DIR)/fourstate_final.log)

fourstate_eco: $(LIBERTY_CELLS)
	test -f $(ECO_DIR)/8_final.v || $(MAKE) eco
	$(call simulate,$(LIBERTY_CELLS) tb/clock_gate_cell.sv $(SRAM_MODELS) $(ECO_DIR)/8_final.v tb/fourstate_tb.sv,fourstate_tb,$(VERIF_DIR)/fourstate_eco.log)

# Shift through every scan chain of the final netlist
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR ?= $(VERIF_DIR)/scan_shift

scan_shift: $(LIBERTY_CELLS)
	test -f $(FINAL_NETLIST) || $(MAKE) ship
	mkdir -p $(SCAN_DIR)
	python3 tb/scan_chains.py $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh
	$(call simulate,+incdir+$(SCAN_DIR) $(LIBERTY_CELLS) tb/clock_gate_cell.sv $(SRAM_MODELS) $(FINAL_NETLIST) tb/scan_shift_tb.sv,scan_shift_tb,$(SCAN_DIR)/scan_shift.log)

# The same shift through the ECO revision's netlist
scan_shift_eco:
	$(MAKE) scan_shift FINAL_NETLIST=$(ECO_DIR)/8_final.v SCAN_DIR=$(VERIF_DIR)/scan_shift_eco

# Time scan_en in scan shift from its input budget on a routed layout, setup and hold
# at each corner with that corner's parasitics, and give the worst slack of each kind
# of pin for the integration notes. Sign-off's shift mode judges the slack, so this
# fails only where a pin of some kind has no timed path from scan_en. The layout is
# only read, so it is no prerequisite that make could rebuild.
ifeq ($(RELEASE),1.3)
SCAN_EN_SDC ?= release_1.3/constraints/nzega_meu_shift_timed.sdc
else
SCAN_EN_SDC ?= $(SDC_SHIFT)
endif
SCAN_EN_SPEF_SLOW ?= $(LAYOUT_DIR)/8_final_slow.spef
SCAN_EN_SPEF_FAST ?= $(LAYOUT_DIR)/8_final_fast.spef
SCAN_EN_DIR ?= $(CHECK_DIR)/scan_en

.PHONY: scan_en_timing

scan_en_timing:
	mkdir -p $(SCAN_EN_DIR)
	@for file in $(LAYOUT_DIR)/8_final.odb $(SCAN_EN_SPEF_SLOW) $(SCAN_EN_SPEF_FAST) $(SCAN_EN_SDC); do \
		test -s $$file || { echo "missing or empty: $$file"; exit 1; }; \
	done
	SCAN_EN_CORNER=slow SCAN_EN_SPEF=$(SCAN_EN_SPEF_SLOW) SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_REPORT=$(SCAN_EN_DIR)/scan_en_slow.txt \
		$(call layout_step,scripts/scan_en_timing.tcl,$(SCAN_EN_DIR)/scan_en_slow.log)
	SCAN_EN_CORNER=fast SCAN_EN_SPEF=$(SCAN_EN_SPEF_FAST) SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_REPORT=$(SCAN_EN_DIR)/scan_en_fast.txt \
		$(call layout_step,scripts/scan_en_timing.tcl,$(SCAN_EN_DIR)/scan_en_fast.log)
	@for corner in slow fast; do \
		report=$(SCAN_EN_DIR)/scan_en_$$corner.txt; \
		grep -q '^check ' $$report || { echo "FAIL scan_en_timing: no slack table in $$report"; exit 1; }; \
		echo "scan_en in scan shift, $$corner corner"; \
		sed -n '/^check /,/^$$/p' $$report; \
	done

.PHONY: mutant_sigma formal_sigma

# Run every bench entry on two forms of the width operand mutant of the engine
MUTANT_SIGMA_DIR ?= $(VERIF_DIR)/mutant_sigma

mutant_sigma:
	python3 tb/mutant_sigma.py --out $(MUTANT_SIGMA_DIR) --jobs $(THREADS) $(SRAM_MODELS) tb/clock_gate_cell.sv

# Prove that the engine reads its width operand one hold edge after the load
FORMAL_SIGMA_DIR ?= $(VERIF_DIR)/formal_sigma

formal_sigma:
	mkdir -p $(FORMAL_SIGMA_DIR)
	sby -f --prefix $(FORMAL_SIGMA_DIR)/meu_engine_sigma tb/formal/meu_engine_sigma.sby

# Prove that v1_q loads four cycles after v0_q with no load of v0_q between,
# the reason for the velocity stage's multicycle path
FORMAL_VELOCITY_DIR ?= $(VERIF_DIR)/formal_velocity

.PHONY: formal_velocity
formal_velocity:
	mkdir -p $(FORMAL_VELOCITY_DIR)
	sby -f --prefix $(FORMAL_VELOCITY_DIR)/meu_engine_velocity tb/formal/meu_engine_velocity.sby

.PHONY: sram_ports mutant_sram_write

# Check the two-port wrapper's read data and that its macro ports are enabled only on a request
SRAM_PORTS_DIR ?= $(VERIF_DIR)/sram_ports
SRAM_PORTS_TB ?= tb/unit/meu_sram_2p_tb.sv
SRAM_PORTS_FILES = rtl/meu_clock_gate.sv rtl/meu_gate_check.sv tb/clock_gate_cell.sv $(SRAM_MODELS) $(SRAM_PORTS_TB)

sram_ports:
	mkdir -p $(SRAM_PORTS_DIR)
	rm -f $(SRAM_PORTS_DIR)/meu_sram_2p_tb.log
	$(call simulate,$(SRAM_PORTS_FILES) rtl/meu_sram_2p.sv,meu_sram_2p_tb,$(SRAM_PORTS_DIR)/meu_sram_2p_tb.log)
	grep -qx 'PASS meu_sram_2p_tb' $(SRAM_PORTS_DIR)/meu_sram_2p_tb.log

# Run the same bench on a copy of the wrapper whose falling-edge write flag is stuck at 1, which it must fail
MUTANT_SRAM_DIR ?= $(VERIF_DIR)/mutant_sram_write

mutant_sram_write:
	mkdir -p $(MUTANT_SRAM_DIR)
	rm -f $(MUTANT_SRAM_DIR)/meu_sram_2p.sv $(MUTANT_SRAM_DIR)/meu_sram_2p_tb.log
	python3 tb/mutate_line.py rtl/meu_sram_2p.sv $(MUTANT_SRAM_DIR)/meu_sram_2p.sv \
		"wr_en_fall <= wr_en_rise;" "wr_en_fall <= 1'b1;"
	$(call simulate,$(SRAM_PORTS_FILES) $(MUTANT_SRAM_DIR)/meu_sram_2p.sv,meu_sram_2p_tb,$(MUTANT_SRAM_DIR)/meu_sram_2p_tb.log) \
		|| echo "simulation of the mutant ended with status $$?"
	@log=$(MUTANT_SRAM_DIR)/meu_sram_2p_tb.log; \
	if grep -q '^FAIL meu_sram_2p_tb: ' $$log; then \
		echo "mutant killed: $$(grep '^FAIL meu_sram_2p_tb: ' $$log)"; \
	elif grep -qx 'PASS meu_sram_2p_tb' $$log; then \
		echo "mutant survived: the bench passes with the write flag stuck at 1"; exit 1; \
	else \
		echo "no verdict from the bench on the mutant, see $$log"; exit 1; \
	fi

.PHONY: regfile_resets

# Drop hresetn across the configuration take and rst_n across a report's acknowledge phase in the register file
REGFILE_RESETS_DIR ?= $(VERIF_DIR)/regfile_resets
REGFILE_RESETS_TB ?= tb/unit/meu_regfile_tb.sv
REGFILE_RESETS_RTL = $(filter %/meu_pkg.sv %/meu_sync2.sv %/meu_reset_sync.sv %/meu_clock_gate.sv %/meu_gate_check.sv \
	%/meu_regfile.sv,$(shell cat $(RTL_LIST)))

regfile_resets:
	mkdir -p $(REGFILE_RESETS_DIR)
	rm -f $(REGFILE_RESETS_DIR)/meu_regfile_tb.log
	$(call simulate,$(REGFILE_RESETS_RTL) tb/clock_gate_cell.sv $(REGFILE_RESETS_TB),meu_regfile_tb,$(REGFILE_RESETS_DIR)/meu_regfile_tb.log)
	grep -qx 'PASS meu_regfile_tb' $(REGFILE_RESETS_DIR)/meu_regfile_tb.log

.PHONY: regfile_handshakes

# Write APPLY in each hclk cycle after CTRL.APPLY falls, also after a core reset's resend,
# and pulse an error event across the start of a status report
REGFILE_HANDSHAKES_DIR ?= $(VERIF_DIR)/regfile_handshakes
REGFILE_HANDSHAKES_TB ?= tb/unit/regfile_handshake_tb.sv

regfile_handshakes:
	mkdir -p $(REGFILE_HANDSHAKES_DIR)
	rm -f $(REGFILE_HANDSHAKES_DIR)/regfile_handshake_tb.log
	$(call simulate,$(REGFILE_RESETS_RTL) tb/clock_gate_cell.sv $(REGFILE_HANDSHAKES_TB),regfile_handshake_tb,$(REGFILE_HANDSHAKES_DIR)/regfile_handshake_tb.log)
	grep -qx 'PASS regfile_handshake_tb' $(REGFILE_HANDSHAKES_DIR)/regfile_handshake_tb.log

.PHONY: mutants_regfile_handshakes mutant_apply_gap mutant_error_twice

# The register file as it was before the handshake fixes, one change at a time, which the same testbench must fail
MUTANT_HANDSHAKE_DIR ?= $(VERIF_DIR)/mutants_regfile_handshakes

# $(call handshake_mutant,ANCHOR,REPLACEMENT): run the handshake testbench on a copy of the register file
define handshake_mutant
	rm -rf $(MUTANT_HANDSHAKE_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_regfile.sv $(MUTANT_HANDSHAKE_DIR)/$@/meu_regfile.sv $(1) $(2)
	$(call simulate,$(filter-out %/meu_regfile.sv,$(REGFILE_RESETS_RTL)) $(MUTANT_HANDSHAKE_DIR)/$@/meu_regfile.sv \
		tb/clock_gate_cell.sv $(REGFILE_HANDSHAKES_TB),regfile_handshake_tb,$(MUTANT_HANDSHAKE_DIR)/$@/regfile_handshake_tb.log) \
		|| echo "simulation of the mutant ended with status $$?"
	@$(call take_verdict,regfile_handshake_tb,$(MUTANT_HANDSHAKE_DIR))
endef

mutants_regfile_handshakes: mutant_apply_gap mutant_error_twice

# CTRL.APPLY down as soon as the acknowledge is seen, while the handshake is not yet idle
mutant_apply_gap:
	$(call handshake_mutant,"apply_pending | resend_pending | !cfg_idle | !fabric_link_ok","apply_pending | resend_pending | cfg_busy")

# An event of a report's start cycle kept for the next report as well. The reset
# branch holds the same assignment at a shallower indent, so the anchor keeps
# the indent of the report branch.
mutant_error_twice:
	$(call handshake_mutant,"        err_pending <= 6'd0;","        err_pending <= err_event;")

.PHONY: config_take mutants_config_take mutant_take_started mutant_take_third_entry

# Sweep APPLY across the acceptance of a dwell's first sample at one and four engines, and check the set of every dwell
CONFIG_TAKE_DIR ?= $(VERIF_DIR)/config_take
CONFIG_TAKE_TB = tb/unit/config_take_run.sv tb/unit/config_take_tb.sv

config_take:
	mkdir -p $(CONFIG_TAKE_DIR)
	rm -f $(CONFIG_TAKE_DIR)/config_take_tb.log
	$(call simulate,-f $(RTL_LIST) $(SRAM_MODELS) tb/clock_gate_cell.sv $(CONFIG_TAKE_TB),config_take_tb,$(CONFIG_TAKE_DIR)/config_take_tb.log)
	grep -qx 'PASS config_take_tb' $(CONFIG_TAKE_DIR)/config_take_tb.log

# Mutants of the configuration take, each run on a copy in the target's folder by the testbench that must fail it
MUTANT_TAKE_DIR ?= $(VERIF_DIR)/mutants_config_take

# $(call take_verdict,TESTBENCH[,FOLDER]): pass only on the testbench's own FAIL line in FOLDER/$@
take_verdict = log=$(or $(2),$(MUTANT_TAKE_DIR))/$@/$(1).log; \
	if grep -q '^FAIL $(1): ' $$log; then echo "mutant killed: $$(grep '^FAIL $(1): ' $$log)"; \
	elif grep -qx 'PASS $(1)' $$log; then echo "mutant survived: $(1) passes on $@"; exit 1; \
	else echo "no verdict from $(1) on $@, see $$log"; exit 1; fi

mutants_config_take: mutant_take_started mutant_take_third_entry

# Transfer register loaded while hresetn is low, as if the fabric half had started
mutant_take_started:
	rm -rf $(MUTANT_TAKE_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_regfile.sv $(MUTANT_TAKE_DIR)/$@/meu_regfile.sv \
		"(fabric_link_ok | (fabric_started & !xfer_loaded))" "(fabric_link_ok | !xfer_loaded)"
	$(call simulate,$(filter-out %/meu_regfile.sv,$(REGFILE_RESETS_RTL)) $(MUTANT_TAKE_DIR)/$@/meu_regfile.sv \
		tb/clock_gate_cell.sv $(REGFILE_RESETS_TB),meu_regfile_tb,$(MUTANT_TAKE_DIR)/$@/meu_regfile_tb.log) \
		|| echo "simulation of the mutant ended with status $$?"
	@$(call take_verdict,meu_regfile_tb)

# Take of a new set let through while a dwell's first sample is the third entry of the input buffer
mutant_take_third_entry:
	rm -rf $(MUTANT_TAKE_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_sample_in.sv $(MUTANT_TAKE_DIR)/$@/meu_sample_in.sv \
		"((count == 2'd3) && (fifo[0].first_gate || fifo[1].first_gate || fifo[2].first_gate))" "1'b0"
	$(call simulate,$(filter-out %/meu_sample_in.sv,$(shell cat $(RTL_LIST))) $(MUTANT_TAKE_DIR)/$@/meu_sample_in.sv $(SRAM_MODELS) \
		tb/clock_gate_cell.sv $(CONFIG_TAKE_TB) +engines=1,config_take_tb,$(MUTANT_TAKE_DIR)/$@/config_take_tb.log) \
		|| echo "simulation of the mutant ended with status $$?"
	@$(call take_verdict,config_take_tb)

.PHONY: bench_rtl bench_netlist

# Run the testbench in the simulator on the RTL or a netlist, for example
#   make bench_netlist BENCH_NETLIST=path/8_final.v BENCH_REVISION=1 BENCH_TESTS=velocity BENCH_ARGS=+seed=1
# BENCH_REVISION=1 builds the RTL with release 1.2's function and tells the bench to expect that ID in its own reads.
BENCH_TESTS ?= workload
BENCH_ARGS ?=
BENCH_REVISION ?= 2
BENCH_NETLIST ?= $(FINAL_NETLIST)
BENCH_DIR ?= $(VERIF_DIR)/bench
BENCH_PLUSARGS = +test=$(BENCH_TESTS) +revision=$(BENCH_REVISION) $(BENCH_ARGS)
BENCH_LOG ?= $(BENCH_DIR)/$@_r$(BENCH_REVISION)_$(subst $(comma),-,$(BENCH_TESTS))$(subst $(space),,$(subst +,_,$(subst =,,$(BENCH_ARGS)))).log

comma := ,
space := $(subst ,, )

# $(call rtl_with,FILE,COPY): the RTL sources with FILE swapped for COPY
rtl_with = $(filter-out $(1),$(shell cat $(RTL_LIST))) $(2)

# $(call bench_verdict,LOG): pass on the bench's PASS line alone
bench_verdict = log=$(1); \
	if grep -q '^BENCH FAIL' $$log; then echo "bench failed: $$(grep -m1 '^ERROR' $$log)"; exit 1; \
	elif grep -qx 'BENCH PASS' $$log; then echo "bench passed: $$log"; \
	else echo "no verdict from the bench, see $$log"; exit 1; fi

# Any other revision than the RTL's default runs on a copy of the top with that default.
BENCH_REVISION_TOP = $(BENCH_DIR)/revision$(BENCH_REVISION)/nzega_meu.sv
BENCH_RTL = $(if $(filter 2,$(BENCH_REVISION)),-f $(RTL_LIST),$(call rtl_with,rtl/nzega_meu.sv,$(BENCH_REVISION_TOP)))

bench_rtl:
	mkdir -p $(BENCH_DIR)
	rm -f $(BENCH_LOG)
	$(if $(filter 2,$(BENCH_REVISION)),,python3 tb/mutate_line.py rtl/nzega_meu.sv $(BENCH_REVISION_TOP) \
		"parameter int REVISION = 2" "parameter int REVISION = $(BENCH_REVISION)")
	$(call simulate,$(BENCH_RTL) $(SRAM_MODELS) $(CELL_MODELS) tb/tb_nzega_meu.sv $(BENCH_PLUSARGS),tb_nzega_meu,$(BENCH_LOG))
	@$(call bench_verdict,$(BENCH_LOG))

bench_netlist: $(LIBERTY_CELLS)
	test -f $(BENCH_NETLIST)
	mkdir -p $(BENCH_DIR)
	rm -f $(BENCH_LOG)
	$(call simulate,$(LIBERTY_CELLS) tb/clock_gate_cell.sv $(SRAM_MODELS) $(BENCH_NETLIST) tb/tb_nzega_meu.sv $(BENCH_PLUSARGS),tb_nzega_meu,$(BENCH_LOG))
	@$(call bench_verdict,$(BENCH_LOG))

.PHONY: mutants_revision2 mutant_phase_low_power mutant_velocity_sign mutant_velocity_wrap mutant_id_byte mutant_id_decode

# Mutants of the revision 2 changes, each of which the bench must fail
MUTANT_REVISION_DIR ?= $(VERIF_DIR)/mutant_revision2

# $(call mutant_bench,FILE,TESTS): run the bench on the RTL with FILE swapped for the copy in the target's folder
define mutant_bench
	$(call simulate,$(call rtl_with,$(1),$(MUTANT_REVISION_DIR)/$@/$(notdir $(1))) $(SRAM_MODELS) $(CELL_MODELS) \
		tb/tb_nzega_meu.sv +test=$(2),tb_nzega_meu,$(MUTANT_REVISION_DIR)/$@/bench.log) \
		|| echo "simulation of the mutant ended with status $$?"
	@log=$(MUTANT_REVISION_DIR)/$@/bench.log; \
	if grep -q '^BENCH FAIL' $$log; then echo "mutant killed: $$(grep -m1 '^ERROR' $$log)"; \
	elif grep -qx 'BENCH PASS' $$log; then echo "mutant survived: the bench passes on $@"; exit 1; \
	else echo "no verdict from the bench on the mutant, see $$log"; exit 1; fi
endef

mutants_revision2: mutant_phase_low_power mutant_velocity_sign mutant_velocity_wrap mutant_id_byte mutant_id_decode

# Phase test without the LOW_POWER term, in the bank and its gate check
mutant_phase_low_power:
	rm -rf $(MUTANT_REVISION_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_engine.sv $(MUTANT_REVISION_DIR)/$@/meu_engine.sv \
		"phase_ok_q <= frame_snr_ok[6] && !(REVISION > 1 && frame_low_power[6])" "phase_ok_q <= frame_snr_ok[6]"
	python3 tb/mutate_line.py $(MUTANT_REVISION_DIR)/$@/meu_engine.sv $(MUTANT_REVISION_DIR)/$@/meu_engine.sv \
		"{exp_result, frame_snr_ok[6] && !(REVISION > 1 && frame_low_power[6])" "{exp_result, frame_snr_ok[6]"
	$(call mutant_bench,rtl/meu_engine.sv,phase_low_power)

# V passed on without the negation
mutant_velocity_sign:
	rm -rf $(MUTANT_REVISION_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_engine.sv $(MUTANT_REVISION_DIR)/$@/meu_engine.sv \
		"v1_q <= REVISION == 1 ? v0_q : sat16(-20'(v0_q));" "v1_q <= v0_q;"
	python3 tb/mutate_line.py $(MUTANT_REVISION_DIR)/$@/meu_engine.sv $(MUTANT_REVISION_DIR)/$@/meu_engine.sv \
		"REVISION == 1 ? v0_q : sat16(-20'(v0_q))}" "v0_q}"
	$(call mutant_bench,rtl/meu_engine.sv,velocity)

# V negated in 16 bits, so the positive clamp wraps to -32768
mutant_velocity_wrap:
	rm -rf $(MUTANT_REVISION_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_engine.sv $(MUTANT_REVISION_DIR)/$@/meu_engine.sv \
		"v1_q <= REVISION == 1 ? v0_q : sat16(-20'(v0_q));" "v1_q <= REVISION == 1 ? v0_q : 16'(-v0_q);"
	python3 tb/mutate_line.py $(MUTANT_REVISION_DIR)/$@/meu_engine.sv $(MUTANT_REVISION_DIR)/$@/meu_engine.sv \
		"REVISION == 1 ? v0_q : sat16(-20'(v0_q))}" "REVISION == 1 ? v0_q : 16'(-v0_q)}"
	$(call mutant_bench,rtl/meu_engine.sv,velocity)

# ID with bit 1 set but bit 0 not cleared (0x33)
mutant_id_byte:
	rm -rf $(MUTANT_REVISION_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_regfile.sv $(MUTANT_REVISION_DIR)/$@/meu_regfile.sv \
		"8'h30 + 8'(REVISION)}" "(8'h30 + 8'(REVISION)) | 8'h01}"
	$(call mutant_bench,rtl/meu_regfile.sv,id_decode)

# The ID patch on hrdata[1:0] decoded without address bit 6, so it also changes reads of RHO_THR
mutant_id_decode:
	rm -rf $(MUTANT_REVISION_DIR)/$@
	python3 tb/mutate_line.py rtl/meu_regfile.sv $(MUTANT_REVISION_DIR)/$@/meu_regfile.sv \
		"assign hrdata = data_read ? read_value : 32'd0;" \
		"assign hrdata = data_read ? ((data_addr & ~12'h040) == 12'h000 ? {read_value[31:2], 2'b10} : read_value) : 32'd0;"
	$(call mutant_bench,rtl/meu_regfile.sv,id_decode)

include gate_mutants.mk
include eco.mk
include signoff.mk

# Build both revisions and the hand-off views of each
.PHONY: all
all: handoff handoff_eco
