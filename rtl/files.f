rtl/meu_pkg.sv
rtl/meu_sync2.sv
rtl/meu_reset_sync.sv
rtl/meu_clock_gate.sv
rtl/meu_gate_check.sv
rtl/meu_sram_2p.sv
rtl/meu_sram_1p.sv
rtl/meu_log2.sv
rtl/meu_exp2.sv
rtl/meu_vec.sv
rtl/meu_sample_in.sv
rtl/meu_lag_unit.sv
rtl/meu_array_pipe.sv
rtl/meu_acc_slice.sv
rtl/meu_dwell_const.sv
rtl/meu_engine.sv
rtl/meu_phase_window.sv
rtl/meu_phase_unit.sv
rtl/meu_formatter.sv
rtl/meu_regfile.sv
rtl/nzega_meu.sv
