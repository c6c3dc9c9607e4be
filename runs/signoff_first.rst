First full sign-off
===================

The routed layout of the 108,082-cell netlist (ENGINES = 1), built at eight
threads with the flow of commit d87cc97, went through the whole sign-off in
both modes at the slow, typical and fast corners. It took 22 minutes.
Twenty-six checks passed, among them slack, clocks, equivalence with the
synthesized netlist and with the RTL, gate-level simulation, power, static
IR drop, routing, antennas, DRC and LVS. Four failed::

    FAIL  structure    9 unread inputs not listed under [[allow]]: htrans[0], hwdata[24] ...
    FAIL  crossings    reset/rst_n: hresetn to u_regs.apply_pending: stage 1 of 2 must feed one
                       flip-flop of its own clock and nothing else ... and 220 more
    FAIL  electrical   port_buffers: 22 ports meet logic with no buffer or pad between: scan_in[0] ...
    ERROR record       runs/signoff.csv has no row for nzega_meu

The unread bits are real: ``htrans[0]`` only tells SEQ from NONSEQ, which
the slave treats alike, and no register has bits above 23. They are listed
with that reason.

``hresetn`` clears the AHB-Lite slave's registers directly, so that the
first transfer after reset is served, and reaches the core only through
reset synchronizers. The configuration named both resets under one reset
entry, which asks for synchronizers at every register. The synchronizers
now have their own entry, and the direct path has an entry of its own with
its reason.

The scan ports meet the scan_en gates at the chain ends, which repair may
not touch, so the port buffering passed them over. The placement step now
inserts a buffer at each of them.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
   * - setup slack, slow corner, func
     - +0.038 ns
   * - hold slack, fast corner
     - +0.055 ns
   * - clock insertion delay, slow corner
     - 2.75 ns
   * - clock skew
     - 0.42 ns
   * - power (workload)
     - 181.4 mW
   * - static IR drop, feeds on every TopMetal1 pin shape
     - 0.11%
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - dwell ratio
     - 0.9995 (5,629 of 5,632 cycles)

The IR drop was taken with the supply fed over every TopMetal1 pin shape,
which says little. Feed points at the chip's TopMetal2 straps are still to
be given. The clock insertion delay meets the 3.0 ns limit but not the
2.6 ns target.
