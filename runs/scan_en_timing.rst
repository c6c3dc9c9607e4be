scan_en timing in scan shift
============================

``scan_en`` drives the scan enable (``SCE``) of all 19,767 scan flip-flops,
the test enable of the 178 clock gates, the macro enables of the 24 memory
wrappers through their gating logic, and the gates at the head and tail of
each of the 16 chains. Both sign-off modes hold it constant by case
analysis, so none of these paths was timed, and the integration rule to
change ``scan_en`` at least 1.1 ns after a rising edge of ``clk`` rested on
the macros' hold time alone. This run times ``scan_en`` in scan shift on
the routed base layout of release 1.2 (run ``release_1.2``).

Method
------

``constraints/nzega_meu_shift_timed.sdc`` reads the shift constraints,
takes ``scan_en`` out of case analysis and keeps the input budget that they
give it as a core input, 8.0 ns late and 0.0 ns early from the mean clock
arrival at the registers. This is also the limits' budget for every port in
shift. The same budget is added against ``hclk``, because chain 15 and the
register file's gates are clocked by ``hclk`` and the shift constraints
check no hold between the clocks. ``test_mode`` stays at 1.

``scripts/scan_en_timing.tcl`` runs in the layout tool, one session per
corner, on ``8_final.odb`` with that corner's ``8_final_slow.spef`` or
``8_final_fast.spef``. These are the flow's final extraction with the
extractor that sign-off runs, with the capacitance scaled by 1.12 and 0.88.
Each session times setup and hold from ``scan_en`` to every pin that it
reaches, sorts the pins by kind and writes the worst slack of each kind, the
failing pins and the worst path of each kind. It fails when a kind has no
pin in the layout, or when a pin of a kind has no timed path from
``scan_en``. The macro enables tied off in the wrappers (44 of 138) are left
out. Negative slack alone does not fail it. The run read the release's
layout folder and wrote into a build folder of its own, so that make's
stamps and the reports stay out of ``build/``::

    make scan_en_timing BUILD_DIR=<own folder> SCAN_EN_DIR=<own folder>/rel12_base \
        LAYOUT_DIR=<release 1.2 build>/layout THREADS=4

Both sessions together took 8 seconds.

Results
-------

Worst slack in ns with the budget of 8.0 and 0.0 ns. Setup is judged at the
slow corner and hold at the fast one, and the other corner is shown for
reference.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - setup, slow
     - hold, fast
     - setup, fast
     - hold, slow
   * - ``SCE`` of rising-edge flip-flops
     - 18,569
     - +14.795
     - +0.863
     - +25.562
     - +2.798
   * - ``SCE`` of falling-edge flip-flops
     - 1,198
     - **-2.254** (143 fail)
     - +21.288
     - +6.797
     - +23.894
   * - ``SCE`` of the clock gates
     - 178
     - +15.140
     - +1.844
     - +25.636
     - +5.197
   * - macro enables (``A_MEN``, ``A_REN``, ``A_WEN``, ``B_MEN``, ``B_WEN``)
     - 94
     - +21.204
     - +1.757
     - +28.028
     - +5.458
   * - ``SCD`` of the chain heads, behind the head gates
     - 16
     - +1.239
     - +0.994
     - +8.019
     - +3.026
   * - ``scan_out``, behind the tail gates
     - 16
     - +21.088
     - **-0.019** (6 fail)
     - +22.627
     - +0.048

Every pin of each kind was reached by a timed path at both corners. The
143 failing setup pins are falling-edge address, data and flag registers
of the wrappers of ``g_acc[2]``, ``g_acc[5]`` to ``g_acc[8]``, ``g_acc[12]``
and ``g_acc[13]``, with a total of -154.0 ns. The worst path, from the
slow report::

       8.000   10.681 ^ input external delay
       0.074   10.755 ^ scan_en (in)
       ...
       0.894   12.345 ^ load_slew31276/X (sg13g2_buf_1)
       1.071   13.416 v rebuffer15808/Y (sg13g2_inv_2)
       ...
       0.008   24.054 ^ g_acc[6].u_acc.u_sram.wr_data_fall[24]$_DFF_N_/SCE (sg13g2_sdfrbpq_1)
              24.054   data arrival time
      20.000   20.000   clock clk' (rise edge)
       ...
      -0.428   21.799   library setup time
              21.799   data required time
              -2.254   slack (VIOLATED)

``scan_en`` takes 13.4 ns from the pin to this register. Its tree holds
4,028 buffers and inverters, all but 14 of them ``sg13g2_buf_1`` and
``sg13g2_inv_1``, and its sinks lie up to 34 levels deep. The flow's
constraints free ``scan_en`` but give it no input delay, so the layout
steps never timed its tree. The falling-edge registers of the wrappers
capture 20 ns after the launching rising edge, so 8.0 ns of budget and
13.4 ns of tree no longer fit in the half period.

The six failing ``scan_out`` pins come from the tail gates, which pass
``scan_en`` to ``scan_out`` in about 0.14 ns at the fast corner. With both
port budgets at 0.0 ns, that hold check depends on which clock arrival
each reference pin takes. An OpenROAD session on the release's
``8_final.def`` with the same parasitics and constraints, run once for this
record outside the repository, gave +0.092 ns at the fast corner and
+0.303 ns at the slow one on ``scan_out``. It agreed with the table within
5 ps on the flip-flops, the clock gates and the macro enables, and was not
asked about the chain heads.

Derived rule
------------

The late limit is 8.0 - 2.254 = 5.746 ns and the early limit 0.019 ns, so
``doc/integration.rst`` now asks for ``scan_en`` to change between 0.1 and
5.7 ns after a rising edge of ``clk`` and ``hclk``, counted from the mean
clock arrival at the registers. That arrival is 2.554 ns after the ``clk``
pin at the slow corner and 1.116 ns at the fast one. A copy of the timed
constraints with the window's 5.7 and 0.1 ns in place of 8.0 and 0.0 ns,
written outside the repository for this check, left no failing pin:

.. list-table::
   :header-rows: 1

   * - budget of ``scan_en``
     - worst setup, slow (ns)
     - worst hold, fast (ns)
     - failing pins
   * - 8.0 late, 0.0 early (shift constraints)
     - -2.254, ``g_acc[6].u_acc.u_sram.wr_data_fall[24]``
     - -0.019, ``scan_out[0]``
     - 149
   * - 5.7 late, 0.1 early (window)
     - +0.046, the same register
     - +0.081, ``scan_out[0]``
     - 0

The macros' hold time does not bind. With ``scan_en`` changing at the mean
arrival itself, every macro enable holds by 1.757 ns or more at the fast
corner.

The failing paths stand for the next full mask set. There the flow should
time ``scan_en`` with the shift budget while it repairs, so that it gets a
shallow tree of stronger buffers, and the shift mode of sign-off should
time ``scan_en`` instead of holding it. The shift constraints cannot simply
take the window instead, because the locked limits ask for 8.0 ns on every
port in shift. This run changes no layout and no sign-off configuration.

Bad input
---------

The same target with ``SCAN_EN_SDC=constraints/nzega_meu_shift.sdc``, where
``scan_en`` is still held at 1, found no path and failed::

    FAIL setup: no timed path from scan_en reaches a pin of kind rising_flop
    ...
    FAIL hold: no timed path from scan_en reaches a pin of kind scan_output
    Error: scan_en_timing.tcl, 212 scan_en timing at the slow corner is incomplete, see .../scan_en_slow.txt
    make: *** [Makefile:68: scan_en_timing] Error 1

Not checked
-----------

The ECO revision, the typical corner and the layout that ``make`` builds
from commit 4c1786f on, whose macro clocks move up the tree, were not
timed. The capture edge is timed one shift period (40 ns) after the last
shift edge, so a faster capture pulse is not covered, and nor is a change
of ``scan_en`` after the falling edge, which the falling-edge registers
would take one cycle later. The figures are the layout tool's timer with
the 5% derates of the constraints and no crosstalk. ``test_mode`` was held
at 1 and not timed. Sign-off was not run on these constraints, and the
target is part of neither sign-off nor CI.

Fixed revisions
---------------

The same target ran on both fixed revisions of release 1.3 in the working
build (``LAYOUT_DIR=build/fix`` and ``build/eco``), whose fix touches no net
of the ``scan_en`` tree. The figures match those above within 10 ps, and
the window stays 0.1 to 5.7 ns.

.. list-table::
   :header-rows: 1

   * - revision
     - falling-edge ``SCE`` setup, slow
     - failing pins
     - ``scan_out`` hold, fast
   * - fixed base
     - -2.254
     - 143
     - -0.019 (6 pins)
   * - fixed ECO
     - -2.263
     - 143
     - -0.019 (6 pins)
