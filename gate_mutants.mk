# Mutants of the clock gate enables

# The gate check beside most gated banks compares the gate's enable with the
# bank's load condition, two copies of one expression, so it cannot see a
# wrong gate. Each mutant changes only the enable of one gate, in a copy of its
# unit, and the top-level bench must fail on it. The record is
# runs/gate_mutants.rst.

MUTANT_GATES_DIR ?= $(VERIF_DIR)/mutant_gates

# Simulations at once under mutants_gates, whatever -j the caller gives
GATE_MUTANTS_JOBS ?= 3

# Another bench test for a single mutant target, in place of its own: case names with commas,
# and further plusargs after a space, as in GATE_MUTANT_TEST="regs,config +seed=4"
GATE_MUTANT_TEST ?=

# $(call gate_mutant,FILE,INSTANCE,KIND,RESET,TEST[,WHERE]): write the copy of FILE with the enable of
# INSTANCE mutated (KIND closed, late or identity; RESET resets the late register; WHERE limits the change
# to the loop iterations in which it holds), run the bench on it with +test=TEST and judge the run.
# The bench's own failures are the lines "ERROR at TIME in case NAME: ..." and its verdict BENCH PASS or
# BENCH FAIL; the simulator's reports of the design's failed assertions ("ERROR: FILE:LINE: ...") are
# counted and shown, but only the bench's verdict kills a mutant.
define gate_mutant
	rm -rf $(MUTANT_GATES_DIR)/$@
	python3 tb/gate_mutants.py $(1) $(MUTANT_GATES_DIR)/$@/$(notdir $(1)) $(2) $(3) --reset $(4) $(if $(6),--where "$(6)")
	@for name in $(filter-out +%,$(subst $(comma), ,$(or $(GATE_MUTANT_TEST),$(5)))); do \
		test -f tests/cases/$$name.stim || { echo "no bench case $$name in tests/cases"; exit 1; }; \
	done
	@date +%s.%N > $(MUTANT_GATES_DIR)/$@/start
	$(call simulate,$(call rtl_with,$(1),$(MUTANT_GATES_DIR)/$@/$(notdir $(1))) $(SRAM_MODELS) $(CELL_MODELS) \
		tb/tb_nzega_meu.sv +test=$(or $(GATE_MUTANT_TEST),$(5)),tb_nzega_meu,$(MUTANT_GATES_DIR)/$@/bench.log) > /dev/null \
		|| echo "simulation of the mutant ended with status $$?"
	@log=$(MUTANT_GATES_DIR)/$@/bench.log; verdict=$(MUTANT_GATES_DIR)/$@/verdict; \
	test="+test=$(or $(GATE_MUTANT_TEST),$(5))"; \
	seconds=$$(awk -v start=$$(cat $(MUTANT_GATES_DIR)/$@/start) -v stop=$$(date +%s.%N) 'BEGIN { printf "%.1f", stop - start }'); \
	asserts=$$(grep -c '^ERROR: ' $$log); \
	if grep -q '^BENCH FAIL' $$log; then \
		echo "killed      $@ $$test $$seconds s: $$(grep -m1 '^ERROR at ' $$log)" > $$verdict; \
		echo "mutant killed: $$(grep -m1 '^ERROR at ' $$log)"; \
		if [ $$asserts -ne 0 ]; then echo "  and $$asserts failures of the design's own assertions, first: $$(grep -m1 '^ERROR: ' $$log)"; fi; \
	elif grep -qx 'BENCH PASS' $$log; then \
		echo "SURVIVED    $@ $$test $$seconds s: the bench passes with the mutant" > $$verdict; \
		echo "mutant survived: the bench passes on $@ with $$test"; \
		if [ $$asserts -ne 0 ]; then echo "  though the design's own assertions failed $$asserts times, first: $$(grep -m1 '^ERROR: ' $$log)"; fi; \
		exit 1; \
	else \
		echo "NO VERDICT  $@ $$test $$seconds s: see $$log" > $$verdict; \
		echo "no verdict from the bench on the mutant, see $$log"; exit 1; \
	fi
endef

# The mutant list, two for each unit with gates. Above each pair's targets below: the bank, what it
# carries, and the bench test that kills both, which is the one given to the macro.
GATE_MUTANTS := \
	mutant_gate_sample_in_beat_closed mutant_gate_sample_in_beat_late \
	mutant_gate_lag_unit_stage4_closed mutant_gate_lag_unit_stage4_late \
	mutant_gate_array_pipe_fin_closed mutant_gate_array_pipe_fin_late \
	mutant_gate_acc_slice_fin_closed mutant_gate_acc_slice_fin_late \
	mutant_gate_dwell_const_take_closed mutant_gate_dwell_const_take_late \
	mutant_gate_engine_z_closed mutant_gate_engine_z_late \
	mutant_gate_phase_unit_scale_closed mutant_gate_phase_unit_scale_late \
	mutant_gate_phase_window_line_closed mutant_gate_phase_window_line_late \
	mutant_gate_formatter_out_closed mutant_gate_formatter_out_late \
	mutant_gate_regfile_field_closed mutant_gate_regfile_field_late \
	mutant_gate_sram_2p_write_closed mutant_gate_sram_2p_write_late \
	mutant_gate_top_engine_closed mutant_gate_top_engine_late

.PHONY: mutants_gates gate_mutants_selftest mutant_gate_selftest_identity $(GATE_MUTANTS)

# Run every gate mutant, each to its end, then list the verdicts; fail unless every mutant was killed
mutants_gates:
	mkdir -p $(MUTANT_GATES_DIR)
	rm -f $(addsuffix /verdict,$(addprefix $(MUTANT_GATES_DIR)/,$(GATE_MUTANTS)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j$(GATE_MUTANTS_JOBS) --output-sync=target $(GATE_MUTANTS) \
		|| echo "some gate mutant targets failed, see the summary"
	@killed=0; total=0; \
	echo "gate mutants:"; \
	for name in $(GATE_MUTANTS); do \
		total=$$((total + 1)); verdict=$(MUTANT_GATES_DIR)/$$name/verdict; \
		if [ -f $$verdict ]; then cat $$verdict; else echo "NO VERDICT  $$name: the target stopped before a verdict"; fi; \
		if grep -qs '^killed ' $$verdict; then killed=$$((killed + 1)); fi; \
	done; \
	echo "mutants_gates: $$killed of $$total gate mutants killed"; \
	if [ $$killed -ne $$total ]; then \
		echo "FAIL mutants_gates: $$((total - killed)) gate mutants not killed, marked SURVIVED or NO VERDICT above"; exit 1; \
	fi

# Sample input: the beat register, the gate's fields and samples handed to the lag unit. Its gate opens
# wider than the load (emit stays in the hold multiplexer), so the late gate misses only the emits in the
# first cycle of an opening.
mutant_gate_sample_in_beat_closed:
	$(call gate_mutant,rtl/meu_sample_in.sv,u_beat_cg,closed,rst_n,g64_m4)

mutant_gate_sample_in_beat_late:
	$(call gate_mutant,rtl/meu_sample_in.sv,u_beat_cg,late,rst_n,g64_m4)

# Lag unit: stage 4, which takes the history samples read from the macros and forms the lag operands
mutant_gate_lag_unit_stage4_closed:
	$(call gate_mutant,rtl/meu_lag_unit.sv,u_cg,closed,rst_n,g64_m4,k == 4)

mutant_gate_lag_unit_stage4_late:
	$(call gate_mutant,rtl/meu_lag_unit.sv,u_cg,late,rst_n,g64_m4,k == 4)

# Array pipeline: the final sums of the middle column and the gate, tag and engine that go with them
mutant_gate_array_pipe_fin_closed:
	$(call gate_mutant,rtl/meu_array_pipe.sv,u_fin_cg,closed,rst_n,g64_m4)

mutant_gate_array_pipe_fin_late:
	$(call gate_mutant,rtl/meu_array_pipe.sv,u_fin_cg,late,rst_n,g64_m4)

# Accumulator slice: the final sum of a last-pulse gate, in all sixteen slices
mutant_gate_acc_slice_fin_closed:
	$(call gate_mutant,rtl/meu_acc_slice.sv,u_fin_cg,closed,rst_n,g64_m4)

mutant_gate_acc_slice_fin_late:
	$(call gate_mutant,rtl/meu_acc_slice.sv,u_fin_cg,late,rst_n,g64_m4)

# Dwell constants: the dwell's tag, M, NOISE_V and SNR_THR, which the multiplier reads in the next cycles
mutant_gate_dwell_const_take_closed:
	$(call gate_mutant,rtl/meu_dwell_const.sv,u_take_cg,closed,rst_n,short_m)

mutant_gate_dwell_const_take_late:
	$(call gate_mutant,rtl/meu_dwell_const.sv,u_take_cg,late,rst_n,short_m)

# Engine: Z and V of the record (cycle 27); the gate's clock is the engine's own, which the top gates
mutant_gate_engine_z_closed:
	$(call gate_mutant,rtl/meu_engine.sv,u_z_cg,closed,rst_n,g64_m4)

mutant_gate_engine_z_late:
	$(call gate_mutant,rtl/meu_engine.sv,u_z_cg,late,rst_n,g64_m4)

# Phase unit: KDP's product, PHIDP and the record's gate and last flag
mutant_gate_phase_unit_scale_closed:
	$(call gate_mutant,rtl/meu_phase_unit.sv,u_scale_cg,closed,rst_n,g64_m4)

mutant_gate_phase_unit_scale_late:
	$(call gate_mutant,rtl/meu_phase_unit.sv,u_scale_cg,late,rst_n,g64_m4)

# Phase window: the delay line of 32 phases, in both instances (u_mean, the first iteration, and u_fit)
mutant_gate_phase_window_line_closed:
	$(call gate_mutant,rtl/meu_phase_window.sv,u_line_cg,closed,rst_n,filter_w)

mutant_gate_phase_window_line_late:
	$(call gate_mutant,rtl/meu_phase_window.sv,u_line_cg,late,rst_n,filter_w)

# Formatter: the output register mom_data
mutant_gate_formatter_out_closed:
	$(call gate_mutant,rtl/meu_formatter.sv,u_out_cg,closed,rst_n,g64_m4)

mutant_gate_formatter_out_late:
	$(call gate_mutant,rtl/meu_formatter.sv,u_out_cg,late,rst_n,g64_m4)

# Register file: every configuration field of 8 bits or more, written from hwdata on hclk
mutant_gate_regfile_field_closed:
	$(call gate_mutant,rtl/meu_regfile.sv,u_cg,closed,hresetn,regs)

mutant_gate_regfile_field_late:
	$(call gate_mutant,rtl/meu_regfile.sv,u_cg,late,hresetn,regs)

# Two-port wrapper: write address and data, in the history and accumulator macros alike
mutant_gate_sram_2p_write_closed:
	$(call gate_mutant,rtl/meu_sram_2p.sv,u_write_cg,closed,rst_n,g64_m4)

mutant_gate_sram_2p_write_late:
	$(call gate_mutant,rtl/meu_sram_2p.sv,u_write_cg,late,rst_n,g64_m4)

# Top: the moment engine's own clock gate, whose enable is the engine's active output
mutant_gate_top_engine_closed:
	$(call gate_mutant,rtl/nzega_meu.sv,u_cg,closed,rst_core_n,g64_m4)

mutant_gate_top_engine_late:
	$(call gate_mutant,rtl/nzega_meu.sv,u_cg,late,rst_core_n,g64_m4)

# The verdict seen to fail: a copy whose enable is only put in parentheses behaves as the RTL, so its
# target must report a surviving mutant and fail, and this self-test passes only then
mutant_gate_selftest_identity:
	$(call gate_mutant,rtl/meu_formatter.sv,u_out_cg,identity,rst_n,g64_m4)

gate_mutants_selftest:
	mkdir -p $(MUTANT_GATES_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) mutant_gate_selftest_identity > $(MUTANT_GATES_DIR)/selftest.log 2>&1; then \
		cat $(MUTANT_GATES_DIR)/selftest.log; \
		echo "FAIL gate_mutants_selftest: the mutant target passed on a copy that behaves as the RTL"; exit 1; \
	elif grep -q '^mutant survived: ' $(MUTANT_GATES_DIR)/selftest.log; then \
		grep '^gate_mutants: \|^mutant survived: \|Error' $(MUTANT_GATES_DIR)/selftest.log; \
		echo "PASS gate_mutants_selftest: the unchanged copy survives and its target fails"; \
	else \
		cat $(MUTANT_GATES_DIR)/selftest.log; \
		echo "FAIL gate_mutants_selftest: the target failed without reporting a survivor"; exit 1; \
	fi
