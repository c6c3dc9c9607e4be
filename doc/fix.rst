Revision 2 fix
==============

This page describes release 1.3, which you build with ``make RELEASE=1.3``
in a build folder of its own. Release 2.0 carries revision 2 in its base
logic and needs no fix.

Revision 2 changes the function of Nzega-MEU in three places after release
1.2's masks were made (``specification.rst``, section "Mask revisions"). The
change is made on release 1.2's routed base database from the spare cells
that the base holds, in the metal and via layers alone. No cell is added,
removed, resized or moved, and the filler cells are unchanged (the flow
writes no metal fill), so the front-end masks and every layer below Metal1
stay those of release 1.2.

Both revisions of release 1.2 take the fix:

.. list-table::
   :header-rows: 1

   * - revision
     - made from
     - moment bus
     - sign-off
   * - base
     - release 1.2's base and the fix (``make fix``)
     - east edge
     - ``signoff/nzega_meu.toml``
   * - ECO
     - the fixed base and the moment bus ECO (``make eco``)
     - north edge
     - ``signoff/nzega_meu_eco.toml``

``make`` first rebuilds release 1.2's base from the committed files, with
the RTL's parameter REVISION set to 1, and ``make check_base_def`` fails
unless its routed DEF is byte for byte that of release 1.2 (sha256
f88ea4f0...). The script ``eco/fix.tcl`` then writes the fixed base to
``$(BUILD_DIR)/fix/``, and ``eco/eco.tcl`` moves the moment bus of that
layout to the north edge in ``$(BUILD_DIR)/eco/``. Sign-off judges both
against the RTL of revision 2 and its testbench, and its ``[frozen]`` table
holds each to release 1.2's routed base with ``placement`` and
``base_layers``. ``make check_base_layers`` compares the base layers of each
GDS with those of release 1.2's GDS, shape by shape
(``runs/base_layers.rst``).

ECO points
----------

Each change stands in the next-state or output logic of one register bank or
port, so that every register of the fixed netlist keeps its name and
equivalence checking matches it to the RTL register by register.

.. list-table::
   :header-rows: 1

   * - change
     - cut load pins
     - inputs of the patch
     - function of the patch
   * - V
     - D of ``g_eng[0].u_eng.v1_q[15:0]``
     - Q of ``g_eng[0].u_eng.v0_q[15:0]``
     - sat16(-v0_q)
   * - PHASE_OK
     - D of ``g_eng[0].u_eng.phase_ok_q``
     - the old D net, Q of ``g_eng[0].u_eng.g_frame[6].g_flags.low_power``
     - old D AND NOT low_power
   * - ID
     - A of the output buffers of ``hrdata[0]`` and ``hrdata[1]``
     - the old nets, Q of ``u_regs.data_addr[11:0]`` and ``u_regs.data_read``
     - bit 0 cleared and bit 1 set on a read of address 0

Patch logic
-----------

The negation of V is built as -v = NOT v + 1. Bit i of the result is v_i
XOR p_i, where p_i is the OR of bits 0 to i-1. The ORs form a prefix tree of
four levels (Sklansky). Its levels alternate between NOR and NAND, so that
the tree can use every kind of two-input gate that an island holds, and a
bit that enters a level alone passes an inverter. The two nets of the tree
with the most loads, p_4 and p_8, are driven by inv_4 spares. The one value
that overflows, -32768, must give 32767. Its flag (bit 15 set, p_15 clear)
is ORed into every low bit, and bit 15 of the result is p_15 AND NOT v_15.
The flag is built twice, each copy driven by an inv_4 for half of the low
bits, because the library allows a fanout of 8. The velocity patch takes 73
cells, the phase test 2 and the ID 15.

Each logic function can be taken by more than one spare kind:

.. list-table::
   :header-rows: 1

   * - function
     - spare kinds
   * - OR
     - or2, mux2 with the select and the 1 input on the same net
   * - NOR
     - nor2, a21oi with both AND inputs on the same net
   * - NAND
     - nand2, o21ai with both OR inputs on the same net
   * - AND
     - and2
   * - a AND NOT b
     - mux2 with its select on b and its 1 input left on the tie
   * - XOR, XNOR
     - xor2, xnor2
   * - inverter
     - inv_1, inv_4 (inv_4 alone for the hubs and the overflow flag)

A low bit of V can take either XOR and OR with the flag, or XNOR and NAND
with the inverted flag, whichever lies nearer. No buffer spare (buf_1,
buf_4) is used, so that the moment bus ECO finds every buffer that it took
in release 1.2.

The script places each gate on the nearest free spare of a fitting kind,
then improves the placement by moving gates to other free spares and
swapping gates of like function. Its cost estimates each gate's delay from
its kind and from the half perimeter of the net that it drives, weighs the
latest arrival at the cut pins, and penalizes a net that is longer than its
driver can carry within the slew limit of 2.5 ns (about 300 um for a
one-drive spare or a register, 200 um for an a21oi or o21ai and 900 um for
an inv_4). The script stops if a net of the patch has more than 8 loads. A
free spare is one whose inputs all sit
on its island's tie net and whose output drives nothing. Each spare input
that the patch uses leaves its tie net, and the touched nets are routed
again with the router's antenna cure limited to metal bridges. Where a net
still breaks the antenna rule, the nearest free spare diode is joined to it.

Islands
-------

The v0_q and v1_q registers lie in a 300 x 35 um strip (x 2085 to 2373 um,
y 903 to 937 um). The macros leave islands only in the channel row r05
around it and in columns c10, c11 and c16 above and below, so the velocity
patch takes 73 spares in 13 islands: c10 to c16 of row r05, c11 and c16 of
rows r04 and r06, and c10 of rows r03 and r07. The phase patch uses island
c16_r04. The AHB-Lite registers sit at the south edge, and the ID patch
takes 15 spares in islands c16 and c17 of rows r00 and r01 and c18_r00. In
all, 90 spares of 11 kinds in 18 islands are used, and no buffer spare.
``fix_cells.rst`` lists each with its distance to its farthest load. After
the fix the nearest free spare of a kind lies up to 503.3 um from a cell
around the velocity registers (``make spare_reach``, and the same on the
ECO revision), against 144.5 um on release 1.2's base.

Reach of the free spares after the fix, per kind, from ``make spare_reach``
and ``make spare_reach_eco`` in the release run (the farthest standard cell
from a free spare of the kind). These figures carry no bar and tell the
next ECO what is left.

.. list-table::
   :header-rows: 1

   * - kind
     - free, base
     - reach, base (um)
     - free, ECO
     - reach, ECO (um)
   * - a21oi_1
     - 205
     - 361.6
     - 205
     - 361.6
   * - and2_1
     - 207
     - 334.2
     - 207
     - 334.2
   * - antennanp
     - 214
     - 136.9
     - 214
     - 136.9
   * - buf_1
     - 214
     - 143.3
     - 214
     - 143.3
   * - buf_4
     - 345
     - 143.8
     - 214
     - 143.8
   * - inv_1
     - 210
     - 334.9
     - 210
     - 334.9
   * - inv_4
     - 206
     - 431.0
     - 206
     - 431.0
   * - mux2_1
     - 205
     - 473.3
     - 205
     - 473.3
   * - nand2_1
     - 203
     - 457.5
     - 203
     - 457.5
   * - nor2_1
     - 205
     - 409.9
     - 205
     - 409.9
   * - o21ai_1
     - 205
     - 474.9
     - 205
     - 474.9
   * - or2_1
     - 204
     - 463.8
     - 204
     - 463.8
   * - xnor2_1
     - 209
     - 361.1
     - 209
     - 361.1
   * - xor2_1
     - 205
     - 503.3
     - 205
     - 503.3

Timing of the changed paths
---------------------------

The velocity patch has up to ten levels of spare gates on wires between islands
that are 160 um apart, and the path from v0_q to v1_q misses one clock cycle
by 0.752 ns at the slow corner. The engine loads v0_q at cycle 23 of a gate
and v1_q at cycle 27, and gates reach the engine at least 4 cycles apart,
so v0_q holds for 4 cycles before every load of v1_q.
``eco/constraints/nzega_meu_velocity.sdc`` gives the path 2 of these cycles
for setup, so that the path keeps a bound, and keeps its hold check at the
launching edge. ``make formal_velocity`` proves the spacing from the
engine's input rule, and fails without the rule. Both sign-off
configurations read the constraint. The layout flow of revision 1 never
reads it, because release 1.2's base must not change. An at-speed scan
capture, which this block does not have, would have to mask ``v1_q``.

The phase test adds an AND gate and an inverter to a path of the engine, and
the ID patch adds one gate ahead of each of the two output buffers.

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - v0_q to v1_q, 2 cycles
     - +7.248
     - +0.344
   * - into phase_ok_q
     - +2.466
     - +0.239
   * - to hrdata[1:0]
     - +7.990
     - +0.351

These are the figures of ``make fix_paths`` on the parasitics that sign-off
extracts, and both revisions give the same. They were taken on the working
build, whose routed DEF files are byte for byte those of the release run
``release_1.3``. The slack of each interface in both revisions, from that
run's sign-off, stands in ``eco.rst`` (Interface slack). Only the AHB-Lite
outputs moved, by 0.21 ns to +8.057 ns, since the ID patch stands ahead of
the output buffers of ``hrdata[1:0]``. Every other path keeps its
slack of release 1.2.
