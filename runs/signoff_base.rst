Base sign-off
=============

The layout built by the flow of commit 31aae22 (build folder ``build/rel``,
four threads), with the routed repair stage, passed the whole sign-off in
both modes at the slow, typical and fast corners in 24 minutes::

    SIGNOFF PASS nzega_meu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/reports/signoff_base.txt`` holds the report's summary lines, and the
run wrote ``runs/signoff.csv`` with ``--record``. The three slew misses of
the second sign-off are gone, and the checks that passed before still pass.

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (``build/fix``)
     - base sign-off (``build/rel``)
   * - setup slack, slow corner, func
     - +0.017 ns
     - +0.017 ns
   * - hold slack, fast corner
     - +0.044 ns
     - +0.065 ns
   * - setup slack, slow corner, shift
     - not read
     - +7.21 ns
   * - clock insertion delay (mean, slow)
     - not read
     - 2.62 ns
   * - clock skew
     - not read
     - 0.40 ns
   * - port skew
     - not read
     - 0.16 ns
   * - slew violations
     - 3
     - 0
   * - static IR drop, worst rail
     - 0.11%
     - 0.105%
   * - power on the workload
     - 180.9 mW
     - 181.0 mW
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The setup slack of +0.017 ns at the slow corner is thin. The flow's own
timing after its last step read +0.131 ns, because it extracts nominal RC,
while sign-off reads the slow corner with 12% more wire capacitance. The
kit's extra DRC rules were not run, since ``decks.extra_rules`` is false
for a design of this size.
