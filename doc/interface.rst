Nzega-MEU interface
===================

You connect Nzega-MEU to pulse compression on the west, to the moment
consumer on the east, and to the AHB-Lite fabric on the south. This page
gives every port and register, and what happens where two requests meet.
Formats and the processing itself are in ``specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - clk
     - the block accepts the sample; driven from a register
   * - ``smp_data``
     - in
     - 64
     - clk
     - H I, H Q, V I, V Q from bit 0 upwards, signed 16-bit each
   * - ``smp_first_gate``
     - in
     - 1
     - clk
     - first sample of a pulse
   * - ``smp_last_gate``
     - in
     - 1
     - clk
     - last sample of a pulse
   * - ``smp_last_pulse``
     - in
     - 1
     - clk
     - with ``smp_first_gate``: this pulse ends the dwell
   * - ``mom_valid``
     - out
     - 1
     - clk
     - a record is offered
   * - ``mom_ready``
     - in
     - 1
     - clk
     - the consumer takes the record
   * - ``mom_data``
     - out
     - 128
     - clk
     - the record
   * - ``mom_last``
     - out
     - 1
     - clk
     - the record is gate G - 1 of its radial
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - 1 shifts the scan chains and disables the memories
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - clk, hclk
     - chains 0 to 14 on ``clk``, chain 15 on ``hclk``

Both streams follow the usual valid/ready rule. A transfer happens in a
cycle where valid and ready are both 1. Once ``mom_valid`` is 1, ``mom_data``
and ``mom_last`` hold until the transfer. ``mom_valid`` and ``mom_data``
come from an output register whose load enable uses ``mom_ready`` straight
from its pin, so a record is never lost or repeated and no path runs from an
input port to an output port. ``smp_valid`` may fall without a transfer.
The block reads ``smp_data`` and the markers only in a transfer.

Sample stream
-------------

A dwell is a sequence of pulses. Each pulse is a run of samples from the
sample marked ``smp_first_gate`` to the one marked ``smp_last_gate``, one
per gate. The first sample of the dwell's last pulse also carries
``smp_last_pulse``. The sample input may hold ``smp_ready`` low at any time,
and does so where the specification names a wait: while the core is in
reset or has no configuration, while it fills a short pulse, and under the
parking and engine rules.

Moment stream
-------------

Each dwell yields G records in gate order, the last with ``mom_last``. A
stalled consumer stops the records without loss. The stall reaches the sample
stream only through the parking rule, after the phase buffers and the
parking sets fill.

Register map
------------

Every register is 32 bits wide at a word address. Only word accesses
(``hsize`` = 2) at aligned addresses are allowed. Bits not listed read as 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D455532
     - block identifier, with the mask revision as an ASCII digit in bits
       7:0 (0x31 on release 1.2's masks)
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 APPLY: write 1 to send the register set to the core; reads 1
       while a transfer is held or running
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 CORE_READY: the core holds a configuration, as last reported
   * - 0x00C
     - ERRORS
     - RW1C
     - 0
     - sticky error bits: 0 GATE_SHORT, 1 GATE_LONG, 2 MARKER, 3 M_OVER,
       4 G_OVER, 5 G_UNDER
   * - 0x010
     - DWELLS
     - RO
     - 0
     - dwells whose last record (``mom_last``) has been taken since the
       core's reset, as last reported
   * - 0x020
     - NOISE_H
     - RW
     - 0
     - bits 23:0, H noise power per pulse, in product-term units
   * - 0x024
     - NOISE_V
     - RW
     - 0
     - bits 23:0, V noise power per pulse
   * - 0x028
     - SNR_THR
     - RW
     - 0x0400
     - bits 15:0, SNR threshold as a linear ratio, 1/256
   * - 0x02C
     - Z_OFFSET
     - RW
     - 0
     - bits 15:0, signed, 1/256 dB
   * - 0x030
     - ZDR_OFFSET
     - RW
     - 0
     - bits 15:0, signed, 1/256 dB
   * - 0x034
     - PHIDP_OFFSET
     - RW
     - 0
     - bits 15:0, system phase in 2^-16 turn
   * - 0x038
     - VEL_SCALE
     - RW
     - 0x0640
     - bits 15:0, Nyquist velocity in 0.01 m/s
   * - 0x03C
     - WIDTH_SCALE
     - RW
     - 0x0400
     - bits 15:0, width scale in 0.01 m/s
   * - 0x040
     - RHO_THR
     - RW
     - 0x6000
     - bits 15:0, correlation threshold of the phase test, 2^-15
   * - 0x044
     - FILTER_W
     - RW
     - 5
     - bits 3:0, half width W of the phase filter windows
   * - 0x048
     - PHI_THR
     - RW
     - 0x0800
     - bits 15:0, replacement threshold of the phase filter, 2^-16 turn
   * - 0x04C
     - RANGE_OFFSET
     - RW
     - 0
     - bits 15:0, range of gate 0 in gate spacings

AHB-Lite behaviour
------------------

The slave inserts no wait states. A read returns the register in the data
phase. A write takes effect at the end of its data phase, so a read that
follows a write back to back returns the new value. ``hready`` low from
another slave extends the address phase, and the slave takes the address
only in a cycle with ``hready`` high. IDLE and BUSY transfers get an OKAY
response with no effect.

An access to an address outside the map, a write to a read-only register,
or an access with ``hsize`` other than 2 or an unaligned address gets a
two-cycle ERROR response (``hreadyout`` 0 with ``hresp`` 1, then 1 with
``hresp`` 1) and has no effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register written, not yet applied
     - the core keeps its pending copy; reads return the written value
   * - APPLY while a transfer runs
     - held; sent when the handshake is idle, with the register values of
       that time; CTRL.APPLY reads 1 until that transfer ends
   * - APPLY during a dwell
     - the dwell keeps the set it took at its first gate; the next dwell to
       start after the transfer ends takes the new set
   * - error event in the core and a write of 1 to the same ERRORS bit in
       one cycle
     - the bit stays set (the event wins)
   * - core reset (``rst_n``) alone
     - the register file sends the set of the last APPLY again, also one
       whose transfer the reset cut off; ``smp_ready`` stays low until the
       core has it; an APPLY held at that time is sent after it
   * - fabric reset (``hresetn``) alone
     - registers take their reset values and are sent to the core; the dwell
       in progress finishes with its own set
   * - first AHB transfer after ``hresetn`` rises
     - served normally
   * - record offered while the consumer stalls
     - ``mom_valid``, ``mom_data`` and ``mom_last`` hold until taken
   * - sample that would write a parked word not yet read
     - ``smp_ready`` holds low until pass 1 has read that gate
   * - pass 0 write and pass 1 read of one phase buffer in one cycle
     - the write goes first; pass 1 reads in the next cycle
