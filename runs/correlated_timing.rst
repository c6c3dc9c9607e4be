Timing as sign-off reads it
===========================

The layout of commit 31aae22 signed off with +0.017 ns of setup slack at the
slow corner, while the flow's last report read +0.131 ns. Two causes lay
behind the gap, and one path showed both.

Cause
-----

The flow timed its final layout on nominal parasitics, while sign-off
scales every wire capacitance by 1.12 at the slow corner and by 0.88 at the
fast corner. The repair of the routed design aimed at the nominal figures,
so it left paths alone that sign-off then read as nearly failing.

The flow also extracted with the layout tool's own extractor, which is not
the one that sign-off runs. On the same layout, compared net by net in a
scratch session whose script is not kept, the flow's extractor gave 4.5% more capacitance in total than sign-off's,
13% more on nets under 5 fF and 1 to 2% more on nets over 50 fF. On the nets
around macro row R4 it gave 8% more. Scaling its figures by 1.12 therefore
read -0.285 ns on a layout that sign-off passed at +0.017 ns, so neither the
nominal nor the scaled figures of that extractor agree with sign-off.

.. list-table::
   :header-rows: 1

   * - parasitics read by the flow's timer, layout of 31aae22
     - setup, slow (ns)
     - hold, fast (ns)
   * - flow's extractor, nominal
     - +0.131
     - +0.094
   * - flow's extractor, scaled 1.12 and 0.88
     - -0.285
     - +0.092
   * - sign-off's own SPEF files
     - +0.014
     - +0.065
   * - sign-off
     - +0.017
     - +0.065

The worst path ran from ``u_array.terms_east[326]`` to
``g_acc[13].u_acc.fin_sum[20]``. The final-sum adder of slice 13 was split
across macro row R4, so an ``sg13g2_xnor2_1`` drove 147 fF and an
``sg13g2_nand3_1`` 88 fF at the slow corner, each a wire around the macro,
with slews of 1.88 and 1.48 ns.

Fix
---

The final step now extracts with the extractor that sign-off runs
(``flow/extract.tcl``, on the final DEF) and reads the result into the slow
and fast corners with their capacitance scales (``read_corner_spef`` in
``flow/corners.tcl``). On the layout of 31aae22 this SPEF file equalled
sign-off's on every one of 131,570 nets. The repair of the routed design
extracts with the slow corner's capacitance (``write_corner_rules``) and
keeps 0.05 ns of setup and of hold in hand. Because its extractor reads
more capacitance than sign-off's, the repair sees the design somewhat worse
than sign-off does, which leaves margin rather than taking it.

Each accumulator slice now has a placement region in the channel that its
macro's pins face, 40 um deep and as wide as the macro
(``flow/slice_regions.tcl``). It holds the slice's own cells and the
synthesized gates that only that slice's registers and macro pins reach,
about 490 cells a slice. The regions are filled to about 50%. The
placement check holds every region's cells inside it, and fails on the
layout of 31aae22, which has no regions::

    FAIL slice_regions: 16 faults, such as no region slice_0; no region slice_1; ...
    PASS slice_regions: 16 regions hold all 7804 of their cells

Result
------

Run ``slice_regions`` is the full flow of commit dafc222 from synthesis.

.. list-table::
   :header-rows: 1

   * - step (setup WNS at the slow corner, ns)
     - 31aae22
     - dafc222
   * - placement, after repair
     - -0.086
     - +0.258
   * - clock tree
     - +0.142
     - +0.187
   * - global routes, before repair
     - -0.335
     - -0.031
   * - routed, repair input (slow capacitance)
     - not read
     - -0.289
   * - routed, after one repair round (slow capacitance)
     - not read
     - +0.090
   * - final, as the flow reads it
     - +0.131 (nominal)
     - +0.183
   * - final, sign-off
     - +0.017
     - +0.186
   * - final hold at the fast corner, as the flow reads it
     - +0.094 (nominal)
     - +0.055
   * - final hold at the fast corner, sign-off
     - +0.065
     - +0.054

The flow's final figures now lie within 3 ps of sign-off's. The remaining
difference comes from timing both corners in one session, where sign-off
loads one corner at a time. The worst endpoints read by sign-off:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 31aae22 (ns)
     - dafc222 (ns)
   * - ``g_acc[13].u_acc.fin_sum[20]``
     - +0.017
     - +2.019
   * - ``g_eng[0].u_eng.u_vec0.x_first_q[30]`` (array to engine)
     - +0.052
     - +0.985
   * - ``g_acc[0].u_acc.u_sram.rd_data[20]`` (SRAM read data)
     - +0.077
     - +0.515
   * - ``u_dconst.thr_slot[0][46]`` (dwell constants)
     - +0.090
     - +0.248
   * - ``g_hist[0].u_hist.rd_data[26]`` (history read data), now the worst
     - +0.467
     - +0.186

The worst final sum is now +0.262 ns (slice 9), and 64 setup endpoints lie
within 0.3 ns, against 138 before. The new worst path is the history
macro's read, 6.95 ns of access time behind a clock that arrives 0.26 ns
later at the macro than at the capturing register. It lost 0.28 ns against
the earlier layout. Its data path is two inverters long, so the loss lies
in the clock arrivals, which were not traced further.
