Sizing run: choice of ENGINES
=============================

The first synthesis of the full design was run at the slow corner (1.08 V,
125 C) with the 8 ns functional constraints, registers kept as written, and
the technology LEF for wire estimates. The counts include the 24 macros.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - registers
     - area (um2, macros included)
     - estimated slack at 8 ns
   * - 1
     - 108,082
     - 19,761
     - 5,223,170
     - +0.15 ns
   * - 2
     - 133,509
     - 23,533
     - 5,620,689
     - +0.02 ns
   * - 4
     - 178,579
     - 31,077
     -
     -

The N = 4 figure comes from a run that kept the hierarchy, which gave these
counts per unit: lag unit 39,716, each engine about 23,000 (of which the two
vectoring units take 13,124), phase unit with its two filter windows 20,026,
dwell constants 4,904, formatter 4,464, sample input 2,195, register file
2,165 and the top's own logic 1,201.

The engines and the phase unit are about twice the plan's estimates. Two
16-iteration vectoring CORDICs with 33-bit inputs need some 1,150 registers
and 32 wide adders per engine, and the phase unit keeps a 15-entry delay of
the parked words for the replacement test.

ENGINES = 1 comes nearest to 110,000 cells and is the setting. The dwell
time then follows (M - 1) G + 4G. The workload run at M = 8 and G = 512
measured 5,629 cycles per dwell against a bound of 5,632 (signoff bench run
on the RTL at this commit).
