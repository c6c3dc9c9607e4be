Two-port wrapper port enables
=============================

The mutation check of sign-off (``build/signoff/nzega_meu/mutants/mutants.csv``)
left one mutant of its control draw alive in the two-port SRAM wrapper::

    106,control,survived,,rtl/meu_sram_2p.sv:45: g_hist[0].u_hist.wr_en_fall stuck at 1

Sign-off names the line of the falling-edge ``always_ff`` block. The
assignment itself, ``wr_en_fall <= wr_en_rise;``, is on line 47. With the
flag stuck at 1, ``B_MEN`` and ``B_WEN`` of the macro are high at every
rising edge outside scan shift, so the write port rewrites its held address
and data in every cycle. The specification says that the macros' ports are
enabled only when used, so this mutant is a real fault in power even though
no output changes.

Why the mutant survived
-----------------------

Before the wrapper's address and data banks were gated (commit 39d1592),
they loaded in every cycle, and a stuck write flag wrote whatever address
and data the unit presented. The same mutant was then caught in the
sign-off of release 1.1 (run ``release_1.1``, named at line 38, the line of
the block then). Since the gating, the
banks load only on a write request, so the stuck flag writes the last
requested word again with its own value, which the memory already holds.
The sign-off testbench checks only the block's outputs and holds
``scan_en`` low throughout, so it cannot see the extra writes.

Unit testbench
--------------

``tb/unit/meu_sram_2p_tb.sv`` drives ``meu_sram_2p`` alone with the kit's
macro model and ``tb/clock_gate_cell.sv``. Its expected behaviour comes from
the specification (section "Memories" and the clock gating tables) and the
port list, not from the wrapper's body. The bench drives its requests like a
registered unit, after each rising edge of the 8 ns clock, and keeps a
reference copy of the 512 words. Every rising edge is checked as follows.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - write port
     - ``B_MEN`` equals 1 exactly when a write was requested in the cycle
       before, and then ``B_WEN`` is 1 and ``B_ADDR`` and ``B_DIN`` carry
       the request. ``B_REN`` is 0.
   * - read port
     - ``A_MEN`` equals 1 exactly when a read was requested in the cycle
       before, and then ``A_REN`` is 1 and ``A_ADDR`` carries the request.
       ``A_WEN`` is 0.
   * - tied pins
     - ``A_DLY`` and ``B_DLY`` are 1, the BIST enables 0 and the bit masks
       all 1.
   * - read data
     - ``rd_data`` during cycle c + 3 equals the last word written before
       cycle c to the address of a read requested in cycle c.
   * - counts
     - at the end, the edges with ``B_MEN`` and ``B_WEN`` high equal the
       requested writes, and the edges with ``A_MEN`` and ``A_REN`` high
       equal the requested reads.

A request counts only when ``rst_n`` is high and ``scan_en`` is low in its
cycle. The pins are checked from the second rising edge, after the first
falling edge in reset. The read latency is measured once, from an idle
read of one known word after another, and must equal the 3 cycles of the
specification, which the data check then applies to every read.

The run holds reset for 4 cycles, fills all 512 words with back-to-back
writes, measures the latency, writes one word three times back to back and
reads it in the next cycle, reads and writes other words in the same
cycles, idles for 100 cycles, and then runs 20,000 cycles of random traffic
in stretches of busy, sparse, idle, write-only and read-only cycles, with
half of the addresses in a hot set of 16 words. A shift stretch of 64
cycles follows, with ``scan_en`` high and random requests, which must not
reach the macro. Every word is then read back and 5,000 more random cycles
run. The two cycles on either side of each ``scan_en`` edge stay idle, so
that no request straddles it. The bench never reads and writes the same
word in one cycle, because the specification leaves that case open. It
ends with ``PASS meu_sram_2p_tb`` or ``FAIL meu_sram_2p_tb: <reason>`` and
``$fatal``, and a watchdog fails it after 60,000 cycles without a verdict.

Running the checks
------------------

You can run both targets from the repository root. Each takes under a
second::

    make sram_ports
    make mutant_sram_write

``sram_ports`` simulates the bench on ``rtl/meu_sram_2p.sv`` into
``build/verif/sram_ports`` and fails unless the log holds the PASS line.
``mutant_sram_write`` writes a copy of the wrapper with the flag stuck at 1
into ``build/verif/mutant_sram_write`` with ``tb/mutate_line.py``, which
stops unless its anchor text occurs exactly once, and runs the same bench on
the copy. It passes only when the bench reports FAIL, and prints
``mutant killed`` or ``mutant survived``. Both take the bench from
``SRAM_PORTS_TB``, which the runs with a bad input below set to a scratch
copy under ``build/``. A seed can be given with the bench file, for
example ``SRAM_PORTS_TB="tb/unit/meu_sram_2p_tb.sv +seed=2"``.

The run on the RTL ends::

    165916.0 ns, cycle 20739: random traffic, 7089 writes and 7185 reads requested, 7185 reads checked, 0 errors
    166460.0 ns, cycle 20807: scan shift with 28 write requests, 7089 writes and 7185 reads requested, 7185 reads checked, 0 errors
    write port enabled at 9445 of 26349 edges for 9445 requested writes
    read port enabled at 9250 of 26349 edges for 9250 requested reads
    PASS meu_sram_2p_tb

The run on the mutant::

    ERROR cycle 1: B_MEN is 1 at the edge ending cycle 1, write requested 0
    write port enabled at 26285 of 26349 edges for 9445 requested writes
    FAIL meu_sram_2p_tb: 16842 errors, first: B_MEN is 1 at the edge ending cycle 1, write requested 0
    mutant killed: FAIL meu_sram_2p_tb: 16842 errors, first: B_MEN is 1 at the edge ending cycle 1, write requested 0

The mutant enables the write port in reset already, and at every edge
except those of the shift stretch. The macro model also reports a hold
failure on ``B_MEN`` and ``B_WEN`` when ``scan_en`` rises, since the stuck
enable then falls at the clock edge.

Results
-------

Each check was also run once on a bad input. The scratch copies of the
bench were made with ``sed`` under ``build/verif/sram_ports/scratch`` and
``build/verif/mutant_sram_write/scratch`` and are not part of the
repository.

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - result
   * - ``make sram_ports`` on the RTL, seed 1
     - PASS
     - PASS, 9445 writes and 9250 reads, every read checked
   * - the same with seeds 2 to 5
     - PASS
     - PASS, 10371 to 10988 writes
   * - ``make mutant_sram_write``
     - mutant killed
     - mutant killed, 16842 errors
   * - bench expecting one more write enable than requests
     - FAIL
     - FAIL, ``write port enabled at 9445 edges for 9445 requested writes``
   * - bench with a read latency of 4
     - FAIL
     - FAIL, 8081 errors, latency measured at 3
   * - bench without its PASS line
     - make fails
     - make fails at the grep of the log
   * - watchdog at 1000 cycles
     - FAIL
     - FAIL, ``no verdict after 1000 cycles``
   * - missing bench file
     - make fails
     - the simulator cannot read the file and make fails
   * - mutant, bench without port and count checks
     - mutant killed
     - mutant killed, 2 errors, a read after the shift stretch
   * - mutant, bench without port and count checks and without the shift
     - mutant survived
     - mutant survived, make fails
   * - ``tb/mutate_line.py`` with an anchor found 0 and 5 times
     - fails
     - fails, with the count in the message

The last two bench rows show that the data check alone reaches the mutant
only through the shift stretch. While ``scan_en`` is high the clock gates
are open, so the address and data banks take the random inputs of the
shift. With the flag stuck, the first edge after ``scan_en`` falls writes
that address and data into the macro. Without a shift stretch the stuck
flag only rewrites the held word, as in sign-off's bench, and the port
check is the only one that fails.

Not checked
-----------

The bench runs on the RTL with the kit's functional macro model and the
testbench's own clock gate model, not on a netlist. A read and a write of
the same word in one cycle, and requests in the cycles next to a
``scan_en`` edge, are not driven. The first rising edge of the run, before
any falling edge, is not checked, since the falling-edge flags take no
reset and are unknown until then. The read-back after the shift stretch
holds only in the RTL, where the request flags load the idle inputs. In
the netlist they shift scan data, so the first edge after a shift can
write into the macro, and the contents of the memory after a scan test are
not kept. The bench is not part of sign-off or CI, and sign-off's mutation
check was not run again.

The macro enables are the falling-edge flags gated by the inverse of
``scan_en``, so a change of ``scan_en`` reaches ``A_MEN``, ``A_REN``,
``B_MEN`` and ``B_WEN`` through logic rather than from a falling-edge
register. A request presented two cycles before ``scan_en`` rises would
have its enable drop right at the macro's clock edge, where the macro needs
1.03 ns of hold, as the hold failure in the mutant's run shows. Whether the
timing of ``scan_en`` covers this was not checked here.
