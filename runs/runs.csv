run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
sizing_n1,2026-12-25,,synthesis,+0.15 (estimate),,,,,108082,5223170,ENGINES=1 chosen
sizing_n2,2026-12-25,,synthesis,+0.02 (estimate),,,,,133509,5620689,
first_layout,2026-12-25,,final,-0.120,-0.1,-0.023,0,0,203892,6711931,core 3892.80 x 2778.30; timed on global routes before repair
clock_tree_layers,2026-12-25,,cts,0.131,0.0,0.100,,,203892,6711931,clock nets on Metal4 to TopMetal1 and sg13g2_buf_16; tree 2.43 to 2.58 ns
layout_179k,2026-12-25,,gds,0.143,0.0,0.043,0,0,179193,6375825,core 3794.40 x 2710.26; extracted
route_margin_none,2026-12-25,,final,-0.101,-0.1,0.090,0,0,108082,5223170,core 3434.40 x 2449.44; extracted; one path around macro row R4
route_margin,2026-12-25,,gds,0.149,0.0,0.084,0,0,108082,5223170,0.15 ns setup margin on global routes; extracted
scan_gate_places,2026-12-25,,gds,0.058,0.0,0.065,0,0,108082,5223170,scan gates at their far ends; no slew or load miss; extracted
signoff_first,2026-12-25,d87cc97,signoff,+0.038,0.0,+0.055,0,0,108082,5223170,full sign-off: 26 passed; structure, crossings, electrical, record failed
scan_port_buffers,2026-12-25,820145a,gds,0.131,0.0,0.061,0,0,108082,5223170,buffer on every scan port; four threads; extracted
signoff_second,2026-12-25,820145a,signoff,+0.017,0.0,+0.044,0,0,108082,5223170,full sign-off: 28 passed; electrical failed on 3 slew pins
repair_routed,2026-12-25,,gds,0.131,0.0,0.094,0,0,108082,5223170,repair on extracted wires: 6 resized, 7 buffers, 176 hold buffers
signoff_base,2026-12-25,31aae22,signoff,+0.017,0.0,+0.065,0,0,108082,5223170,SIGNOFF PASS: 29 checks
eco_estimates,2026-12-25,,eco,0.131,0.0,0.061,0,0,108082,5223170,ECO repaired on global-route estimates: 132 buffers; 66 resized; 4 moved; base slew fault kept
eco_hold_pads,2026-12-25,,eco,0.131,0.0,0.083,0,0,108082,5223170,ECO repaired on extracted wires: 1 slew buffer and 48 hold buffers
eco_fix,2026-12-25,,signoff,+0.017,0.0,+0.044,0,0,108082,5223170,ECO on the base of 820145a: 1 buffer; frozen slack electrical routing equiv sdc antenna passed
eco,2026-12-25,,signoff,+0.017,0.0,+0.065,0,0,108082,5223170,ECO on the routed repair base: no cell changed; 149 nets rerouted; 7 checks passed
signoff_eco,2026-12-25,31aae22,signoff,+0.017,0.0,+0.065,0,0,108082,5223170,ECO revision SIGNOFF PASS: 30 checks; no cell changed; 149 nets rerouted
extraction_compare,2026-12-26,31aae22,final,-0.285,,+0.092,,,,,flow's extractor scaled 1.12/0.88 on the signed-off base; sign-off read +0.017; runs/correlated_timing.rst
slice_regions,2026-12-26,dafc222,signoff,+0.186,0.0,+0.054,0,0,108058,,slice regions and repair at slow capacitance; flow read +0.183/+0.055; record only failed
mutant_sigma,2026-12-26,0969152,signoff,,,,,,108058,,width_sweep case; coverage 99.8% lines 99.1% branches; mutant 30 survives; runs/mutant_sigma.rst
eco_limits_both,2026-12-26,abb97e7,signoff,,,,,,,,ECO sdc check with the sample input at 3.6 ns fails on 68 inputs with both limits files included
eco_slow_rc,2026-12-26,9e01701,eco,+0.091,0.0,+0.054,0,0,108058,,ECO at slow capacitance and hold margin 0: 31 hold buffers and 6 resizes
eco_margin,2026-12-26,9e01701,signoff,+0.186,0.0,+0.054,0,0,108058,,ECO with hold margin under 0: 5 resizes; frozen and electrical failed
eco_repeaters,2026-12-26,306788e,eco,+0.183,0.0,+0.055,0,0,108058,,130 repeaters and 1 antenna diode added; flow's correlated timing
eco_limits_entries,2026-12-26,b6e8db8,signoff,,,,,,,,ECO limits file with the two stream entries alone: lock sdc goals frozen passed
eco_repeaters_signoff,2026-12-26,306788e,signoff,+0.186,0.0,+0.054,0,0,108058,,whole ECO sign-off: 29 checks passed; goals stopped on a goal defined twice; recorded
release_1.0,2026-12-26,a960ca6,signoff,+0.186,0.0,+0.054,0,0,108058,,clean checkout: make signoff 49 min; base SIGNOFF PASS 30 checks; ECO SIGNOFF PASS 31 checks; own checks pass
spares_first,2026-12-26,,final,+0.166,0.0,+0.084,0,0,108058,,214 spare islands with two diodes each (3340 spares); flow's correlated timing; reach 141 um at placement
spares_base,2026-12-26,d7ffec6,final,+0.165,0.0,+0.086,0,0,108058,,214 islands one diode (3127 spares); reach 144.5 um; ECO hauls include mom_ready
eco_spares_outputs,2026-12-26,,eco,-0.070,-0.1,+0.088,0,0,108058,,metal-only ECO on 130 spare buffers; mom_ready unrepeated
eco_spares,2026-12-26,0ecb8da,eco,+0.128,0.0,+0.086,0,0,108058,,metal-only ECO on 131 spare buffers; no cell changed; no antenna repair
macro_leaf,2026-12-26,,final,+0.073,0.0,+0.094,0,0,108058,,macro clock pins moved to read registers' leaves; dropped
spares_base_signoff,2026-12-26,0ecb8da,signoff,+0.172,0.0,+0.086,0,0,108058,,whole base sign-off: SIGNOFF PASS 30 checks; record passed
eco_spares_signoff,2026-12-26,0ecb8da,signoff,+0.172,0.0,+0.086,0,0,108058,,whole ECO sign-off stopped for lack of memory after 25 checks passed (frozen with placement and base_layers); ir lvs drc rtl passed in a run of their own
release_1.1,2026-12-26,e502763,signoff,+0.172,0.0,+0.086,0,0,108058,,clean checkout: make signoff 50 min; base SIGNOFF PASS 30 checks; ECO SIGNOFF PASS 31 checks (frozen with placement and base_layers); own checks pass
drc_extra_base,2026-12-26,e502763,signoff,,,,,0,108058,,drc with the kit's extra rules on the base GDS: PASS, 0 markers, 69 min
drc_extra_eco,2026-12-26,e502763,signoff,,,,,0,108058,,drc with the kit's extra rules on the ECO GDS of the release run: PASS, 0 markers, 70 min
gated_first,2026-12-26,6daf7f0,signoff,+0.108,0.0,+0.030,0,0,98005,,first gated layout (200 clock gates): whole base sign-off FAIL on rtl (frame arrays paired 0 with 7; the equivalence check proved the netlist equal) and record; 142.37 mW; every other check passed
repair_margins,2026-12-26,6daf7f0,signoff,+0.239,0.0,+0.061,0,0,98005,,routed repair margins 0.15 setup and 0.10 hold: slack check alone; 4698 hold buffers
candidate_0p13,2026-12-26,fbe26e1,route,+0.168,0.0,+0.105,0,0,,,hold margin 0.13 with the engine's capture registers renamed: flow's final timing; rtl and equiv checks PASS; ECO revision -0.174 ns at u_fmt.fmt_free[5] from mom_ready
synth_mom_ready,2026-12-26,fbe26e1,route,-0.071,-0.2,+0.126,0,0,102255,,synthesis given mom_ready at 4.2 ns: netlist unchanged on the free-entry path; base read of g_acc[7] -0.071 ns with the gated read-data bank clocked 0.47 ns before its macro; dropped
read_data_free,2026-12-26,fbe26e1,route,+0.132,0.0,+0.086,0,0,,,read-data registers on the free clock: macro read +0.132 ns; ECO stopped by a diode of the router's own antenna cure
eco_skip_antennas,2026-12-26,fbe26e1,eco,-0.417,-1.9,+0.086,0,0,,,ECO routes without the router's antenna cure: 19 spare diodes up to 468 um from their gates; fmt_free -0.417 ns and smp_ready -0.34 ns; bridges taken instead
free_count_two_registers,2026-12-26,85bd8e1,eco,+0.131,0.0,+0.088,0,0,,,free-entry count from two registers: ECO mom_ready paths met; worst setup the recovery of the new reset on the wrappers' falling-edge flags (+0.131 ns); reset dropped
read_clock_buffers,2026-12-26,dcbb72b,route,+0.236,0.0,+0.110,0,0,,,426 buffers ahead of the macros' read registers' clock pins: setup met but the read registers reached 3.239 ns (limit 3.0) and skew 0.570 ns; reverted
macro_clock_up,2026-12-26,96916e8,route,+0.252,0.0,+0.078,0,0,,,macro clock pins moved to the net above their leaf (44 of 44): parent buf_2 left with fanout 10 and 0.30 ns slew; latest sink 3.122 ns; dropped
macro_clock_up_room,2026-12-26,96916e8,route,+0.292,0.0,+0.110,0,0,,,macro clock pins moved up where the parent had room (26 of 44): latest sink 3.088 ns and skew 0.545 ns; ECO smp_ready -0.139 ns; dropped
tree_gated_default,2026-12-26,ba31295,route,+0.106,0.0,+0.112,0,0,,,gated tree with the library's slew: 17 levels; latest sink 3.096 ns over the 3.0 ns limit; ECO +0.039 ns
tree_clone_gates,2026-12-26,ba31295,route,+0.106,0.0,+0.112,0,0,,,tree builder allowed to copy clock gates: the same tree and timing as without (45 copies in both); dropped
tree_ndr_full,2026-12-26,ba31295,route,+0.134,0.0,+0.090,0,0,,,non-default rule on every tree level: latest sink 3.130 ns; dropped
tree_diameter_60,2026-12-26,ba31295,route,+0.143,0.0,+0.107,0,0,,,sink clusters of 60 um: 7572 buffers, latest sink 2.957 ns; dropped
tree_slew_0p08,2026-12-26,ba31295,route,+0.117,0.0,+0.106,0,0,,,tree builder aimed at 0.08 ns slew: 14 levels, 5398 buffers, latest sink 2.786 ns, skew 0.396 ns; kept
release_1.2,2026-12-26,7b12710,signoff,+0.118,0.0,+0.101,0,0,102350,,clean checkout: make signoff 62 min; base SIGNOFF PASS 30 checks; ECO SIGNOFF PASS 31 checks (frozen with placement and base_layers); own checks pass; 145.47 mW; release folders collected by make release after the disk filled
drc_extra_base_1.2,2026-12-26,7b12710,signoff,,,,,0,102350,,drc with the kit's extra rules on the base GDS of release_1.2: PASS, 0 markers, 70 min
drc_extra_eco_1.2,2026-12-26,7b12710,signoff,,,,,0,102350,,drc with the kit's extra rules on the ECO GDS of release_1.2: PASS, 0 markers, 75 min
sram_ports,2026-12-26,7b12710,unit,,,,,,,,meu_sram_2p unit bench on the RTL of 7b12710: write port enabled at 9445 edges for 9445 requested writes; wr_en_fall stuck at 1 killed (B_MEN high without a request); runs/sram_ports.rst
macro_clock_up,2026-12-26,4c1786f,signoff,+0.343,0.0,+0.112,0,0,102350,,macro clock pins one level up the tree (42 of 44; 34 leaf buffers removed) from release 1.2's placement in a working build: base passed every check but record (setup moved beyond its tolerance) then SIGNOFF PASS with --record; ECO SIGNOFF PASS 31 checks at +0.263 ns; latest sink 2.757 ns; skew 0.431 ns; 145.31 mW; runs/read_path_setup.rst
clean_macro_clock_up,2026-12-26,cb3f350,signoff,+0.343,0.0,+0.112,0,0,102350,,clean checkout: make signoff 56 min; base SIGNOFF PASS 30 checks (record included); own checks pass; ECO SIGNOFF PASS 31 checks; routed DEF equal to macro_clock_up's; extra-rule DRC not run
scan_en_timing,2026-12-27,7b12710,final,-2.254,-154.0,-0.019,,,102350,,scan_en timed in shift (constraints/nzega_meu_shift_timed.sdc: budget 8.0 and 0.0 ns on clk and hclk) on release 1.2's base layout by make scan_en_timing: setup -2.254 ns at slow on 143 falling-edge SCE pins of seven accumulator wrappers (tree of 4028 size-1 buffers and inverters and 34 levels; 13.4 ns); hold +0.863 ns at fast on every register and +1.757 ns on the macro enables; -0.019 ns on 6 scan_out pins (OpenROAD +0.092); window 0.1 to 5.7 ns leaves no failing pin; runs/scan_en_timing.rst
revision2_cases,2026-12-27,f72afd0,verification,,,,,,,,model and cases and bench at revision 2 in the working tree: 12 bench entries pass on the RTL in Verilator and the simulator; velocity and phase_low_power and id_decode and all 16 regenerated cases fail on release 1.2's netlist; 5 mutants of the changed lines killed in 4.6 s; runs/revision2_cases.rst
base_layers,2026-12-27,f72afd0,signoff,,,,,,,,scripts/base_layers.py digest of release 1.2's base GDS written to signoff/release_1.2_base_layers.txt (10 base layers; 8 s; 0.86 GB); make check_base_layers: base and ECO GDS of release_1.2 PASS; copies with a moved or removed or swapped cell or an added Activ or GatPoly box FAIL; copies with a Metal2 box or via instances or renamed cells PASS; runs/base_layers.rst
release_1.3a,2026-12-27,642f7de,signoff,+0.117,0.0,+0.100,0,0,102280,,clean checkout make signoff: fixed base SIGNOFF PASS 31 checks, then the own checks stopped on the missing unfixed base GDS (no step merged it); fixed by 3b17c4f
release_1.3,2026-12-27,3b17c4f,signoff,+0.117,0.0,+0.100,0,0,102280,,clean checkout make signoff 67 min 34 s: release 1.2's base DEF byte for byte; fixed base SIGNOFF PASS 31 checks; own checks pass; fixed ECO SIGNOFF PASS 31 checks; 90 spares for the fix; 261 and 560 nets rerouted against release 1.2's base; 145.50 and 145.57 mW; runs/release_1.3.rst
drc_extra_base_1.3,2026-12-27,3b17c4f,drc,,,,,0,,,make drc_extra_base on the fixed base GDS of release_1.3 (sha256 eadc750c...): PASS 3 of 3 items; 0 markers in each of the six extra-rule parts; 4670 s; runs/drc_extra.rst
drc_extra_eco_1.3,2026-12-27,3b17c4f,drc,,,,,0,,,make drc_extra_eco on the fixed ECO GDS of release_1.3 (sha256 cfb9ed3b...): PASS 3 of 3 items; 0 markers in each of the six extra-rule parts; 4701 s; runs/drc_extra.rst
scan_en_tree_20,2026-12-27,9915e9c,signoff timing,+0.553,0.0,+0.098,0,,102304,,release 2.0 working build with scan_en leaves of 20 sinks: sign-off timing of base PASS (ECO +0.350); placement repair found 1002 fan-out violations and its buffer removal stripped the designed tree (3588 cells at placement; 28 levels); led to fan-out 8 and KEEP_BUFFERS; runs/scan_en_tree.rst
release_2.0_work1,2026-12-27,b470fbc,signoff,+0.364,0.0,+0.071,0,0,102280,,working make signoff (fan-out 8 tree): base SIGNOFF FAIL on crossings (shift: reset pins to the other clock's synchronizers); hold +0.071 ns at hresetn removal in shift; 146.81 mW; own clock tree check FAIL 3.012 ns latest and 0.845 ns skew; stopped; runs/scan_en_tree.rst
cts_sdc_experiments,2026-12-27,b470fbc,cts,,,,,,,,clock tree builder skew at placement: 0.46 ns with the flow constraints (also with no scan_en tree and with KEEP_BUFFERS=0) and 0.18 ns with release 1.3's flow constraints or without the scan budget; led to CTS_SDC=constraints/nzega_meu_tree.sdc; runs/scan_en_tree.rst
macro_move_rule,2026-12-27,b470fbc,final,+0.207,0.0,+0.064,,,,,macro clock move counting a pin against its parent only where its leaf keeps other loads: 34 of 44 moved; flow setup +0.207 ns and hold +0.064 ns; skew 0.594 ns; dropped for the rule of release 1.2 (18 of 44; +0.261 ns; 0.586 ns)
release_1.3_check,2026-12-27,9915e9c,final,,,,,,,,make release_1.3_check alone in 8 min 43 s: release 1.2's base f88ea4f0...; release 1.3's fixed base bae53e0f... and fixed ECO 46247c02... byte for byte; the target fails on a wrong expected sha256; runs/release_1.3_check.rst
release_2.0a,2026-12-27,0da12ae,signoff,+0.261,0.0,+0.107,0,0,102280,2395000,clean checkout make signoff: base SIGNOFF PASS 29 checks; own checks stopped at equiv_revision_differs whose settings stood on the mkdir line (proof against revision 2 found the netlists equal); fixed by b6ca51c
release_2.0,2026-12-27,b6ca51c,signoff,+0.261,0.0,+0.107,0,0,102280,2395000,clean checkout make signoff --record 53 min 56 s: base SIGNOFF PASS 29 checks; own checks pass; ECO SIGNOFF PASS 30 checks (frozen 9 of 9; 296 nets rerouted; no cell changed); ECO setup +0.103 ns; 146.36 and 146.45 mW; latest sink 2.872 ns and skew 0.586 ns; spare reach 142.9 um; runs/release_2.0.rst
ci_2.0,2026-12-27,b6ca51c,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passed in 11 min 33 s; the base netlist proved different from revision 1; a proof cut off at 1 s ends without a verdict; 24 of 24 gate mutants killed
drc_extra_base_2.0,2026-12-27,b6ca51c,drc,,,,,0,,,make drc_extra_base on the base GDS of release_2.0 (sha256 30d5bd56...): PASS 3 of 3 items; 0 markers in each of the six extra-rule parts and in the main deck's three; 3491 s; runs/drc_extra.rst
drc_extra_eco_2.0,2026-12-27,b6ca51c,drc,,,,,0,,,make drc_extra_eco on the ECO GDS of release_2.0 (sha256 74579974...): PASS 3 of 3 items; 0 markers in each of the six extra-rule parts and in the main deck's three; 3768 s; runs/drc_extra.rst
closure_2.1,2026-12-27,bc06c75,flow,+0.154,0.0,+0.099,,,140134,,flow's final timing at 7.5 ns after the closure runs of runs/clock_2_1.rst: clock pin on the south edge; read registers on leaves of each macro's read driver; routed trim; latest sink 2.380 ns; skew 0.569 ns over every sink
record_2.1,2026-12-27,847f613,signoff,+0.155,,+0.099,,0,140134,2408217,make signoff SIGNOFF_ARGS=--record on the working build in two parts (runs/release_2.1.rst): SIGNOFF PASS nzega_meu (29) +0.655 ns 146.58 mW; nzega_meu_eco (30) +0.572 ns 146.66 mW; nzega_meu_133 (29) +0.155 ns 156.06 mW; nzega_meu_eco_133 (30) +0.155 ns 156.15 mW; own checks all passed
ci_2.1,2026-12-27,e68490e,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passed in 13 min 47 s; ECO limits of both grades checked against the locked limits; the base netlist proved different from revision 1; a proof cut off at 1 s ends without a verdict; 24 of 24 gate mutants killed
release_2.1,2026-12-28,c9b81c3,signoff,+0.138,,+0.036,,0,140058,2408589,make signoff SIGNOFF_ARGS=--record on a fresh clone (runs/release_2.1.rst): SIGNOFF PASS nzega_meu (29) +0.638 ns 145.64 mW; nzega_meu_eco (30) +0.217 ns 145.72 mW; nzega_meu_133 (29) +0.138 ns 155.06 mW; nzega_meu_eco_133 not run (the run stopped on a base database deleted by a concurrent make; status 2 after 11799 s); own checks all passed; latest sink 2.985 ns; skew 0.588 ns
release_1.3_check_2.1,2026-12-28,d791d2b,check,,,,,,,,make release_1.3_check: FAIL on all three DEFs (configuration take mend and release 2.1 regions); 788 s; runs/release_1.3_check.rst
ci_2.1_take,2026-12-28,d89ecc2,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passed in 30 min 49 s beside the release run
release_2.1_eco133,2026-12-28,c9b81c3,signoff,-0.058,-0.074,+0.036,,0,140058,2408589,make signoff_eco_133 SIGNOFF_ARGS=--record alone in the first release run's checkout: SIGNOFF FAIL nzega_meu_eco_133 on slack alone (29 passed); mom_ready to u_fmt.head[3] through the east pin's hold delay cell (0.877 ns); make release then failed because the rebuilt base GDS had a new header time (runs/release_2.1.rst)
eco_bypass_trial,2026-12-28,134871c,signoff --only,+0.138,,+0.036,,,140058,,ECO with mom_ready's repeater driving the delay cell's loads on a copy of the release base: slack PASS at 133 MHz (+0.138) and 125 MHz (+0.505); frozen 9/9; structure antenna electrical PASS; equivalent to the RTL; mom_ready hold +0.151 ns by the port trace
ci_2.1_r2,2026-12-28,134871c,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passed in 30 min 24 s beside the release run
release_2.1_r2,2026-12-28,134871c,signoff,+0.138,,+0.036,,0,140058,2408589,make signoff SIGNOFF_ARGS=--record on a fresh clone (runs/release_2.1.rst): SIGNOFF PASS nzega_meu (29) +0.638 ns 145.64 mW; nzega_meu_eco (30) +0.505 ns 145.72 mW; nzega_meu_133 (29) +0.138 ns 155.06 mW; nzega_meu_eco_133 (30) +0.138 ns 155.15 mW; own checks all passed; release folders collected; base DEF 825229de as release_2.1; 259 min with CI beside for 30 min
regfile_handshakes,2026-12-28,f15fba1,simulation,,,,,,,,make regfile_handshakes on the register files of 77dc1c9 and f15fba1 (runs/regfile_handshakes.rst): FAIL with 29 errors (APPLY right after the first read of 0 took the register written after it; an event in a report's start cycle came back after its clear) against PASS; both mutants killed; bench case apply_gap passes on both at seeds 0 to 10
ci_2.1_r3,2026-12-28,3f721f9,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passed in 37 min 0 s beside the release run
release_2.1_r3,2026-12-28,3f721f9,signoff,+0.104,,+0.070,,0,137183,2386780,layout from an empty build folder at f15fba1 (24 min) then make signoff SIGNOFF_ARGS=--record at 3f721f9 in the same checkout (runs/release_2.1.rst): SIGNOFF PASS nzega_meu (29) +0.617 ns 146.16 mW; nzega_meu_eco (30) +0.604 ns 146.24 mW; nzega_meu_133 (29) +0.117 ns 155.57 mW; nzega_meu_eco_133 (30) +0.104 ns 155.66 mW; own checks all passed; latest sink 2.881 ns skew 0.439 ns; release folders collected; base DEF 3c022c3b; 197 min
ci_2.1_r3_final,2026-12-29,4ca2d82,ci,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passed in 23 min 41 s, alone
