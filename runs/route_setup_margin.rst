Setup margin on global routes
=============================

The 108,082-cell netlist met setup after the clock tree (WNS 0.097 ns) and
after repair on the global routes, but missed it by 0.101 ns once routed and
extracted (run ``route_margin_none``). The one failing path runs from the
array pipeline into an accumulator slice across macro row R4::

    u_array.term_pulse_stage[6]$_DFF_P_/CLK   2.708
    _154569_/Y (sg13g2_xnor2_1)     1.540    8.132
    _154570_/Y (sg13g2_nand3_1)     1.581    9.713
    g_acc[13].u_acc.fin_sum[21]$_DFFE_PP_/D    9.954
    slack (VIOLATED)                        -0.101

The xnor drives 987 um of routed wire to a write register in channel B and
to a gate 200 um further north, around the macro. Detailed routing made the
wire longer than the global route had estimated, and nothing repaired it
afterwards.

The repair on global routes now keeps 0.15 ns of setup in hand
(``route_setup_margin`` in ``flow/settings.tcl``) and repairs slew and load
first. The same netlist then closed (run ``route_margin``):

.. list-table::
   :header-rows: 1

   * - step
     - before (WNS, ns)
     - after (WNS, ns)
   * - global routes, after repair
     - not reported
     - 0.192
   * - routed and extracted, setup
     - -0.101
     - 0.149
   * - routed and extracted, hold
     - 0.090
     - 0.084

Both runs had no router violations and no antenna violations, and the global
routes used no track beyond the raw capacity; only edges over the capacity
left after the 0.3 adjustment were reported. Two capacitance misses were left
(0.05 pF at a scan gate, 0.02 pF at ``u_phase.pk_wdata[36]``), which
``scan_gate_places.rst`` follows up.

The path crosses a macro row because the slice's final sum goes to the
engines. The placement of the slices against their channels is not yet
constrained, and a region per slice may shorten such paths.
