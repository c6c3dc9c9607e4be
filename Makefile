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
FINAL_NETLIST ?= $(LAYOUT_DIR)/8_final.v
VERIF_DIR ?= $(BUILD_DIR)/verif

# The kit's cell models race behind a clock tree at zero delay, so netlists run on models made from Liberty,
# whose registers update like nonblocking assignments. Liberty has no model of the clock gate.
LIBERTY_CELLS := $(VERIF_DIR)/liberty_cells.v

$(LIBERTY_CELLS): $(CELL_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@"

.PHONY: fourstate fourstate_final scan_shift

# Check from X that no control output is unknown once both resets have fallen, on the RTL
fourstate:
	mkdir -p $(VERIF_DIR)
	$(call simulate,-f $(RTL_LIST) $(SRAM_MODELS) $(CELL_MODELS) tb/fourstate_tb.sv,fourstate_tb,$(VERIF_DIR)/fourstate.log)

# The same check on the final netlist
fourstate_final: $(LIBERTY_CELLS)
	test -f $(FINAL_NETLIST) || $(MAKE) final
	$(call simulate,$(LIBERTY_CELLS) tb/clock_gate_cell.sv $(SRAM_MODELS) $(FINAL_NETLIST) tb/fourstate_tb.sv,fourstate_tb,$(VERIF_DIR)/fourstate_final.log)

# Shift through every scan chain of the final netlist
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR ?= $(VERIF_DIR)/scan_shift

scan_shift: $(LIBERTY_CELLS)
	test -f $(FINAL_NETLIST) || $(MAKE) final
	mkdir -p $(SCAN_DIR)
	python3 tb/scan_chains.py $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh
	$(call simulate,+incdir+$(SCAN_DIR) $(LIBERTY_CELLS) tb/clock_gate_cell.sv $(SRAM_MODELS) $(FINAL_NETLIST) tb/scan_shift_tb.sv,scan_shift_tb,$(SCAN_DIR)/scan_shift.log)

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

include eco.mk
include signoff.mk

# Build both revisions and the hand-off views of each
.PHONY: all
all: handoff handoff_eco
