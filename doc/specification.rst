Nzega-MEU specification
=======================

Nzega-MEU is the dual-polarization moment estimator of an X-band gap-filler
radar processor. It accumulates the autocorrelations of the horizontal (H)
and vertical (V) channels over a dwell of M pulses and G range gates, turns
each gate's sums into reflectivity, differential reflectivity, correlation
coefficient, radial velocity and spectrum width, filters the differential
phase along the radial and sends one 128-bit record per gate. It is one
hardened level, ``nzega_meu``, in IHP SG13G2 at 125 MHz, and at 133 MHz in
its faster speed grade.

This page is normative for everything that can be seen at the ports. The
register map and the port timing are in ``interface.rst``. Internal pipeline
depths are free unless a section states them.

Data flow
---------

Samples enter from pulse compression, one per cycle, at the west edge. The
lag unit forms 16 product terms per sample from the current sample and the
three previous pulses of the same gate, which it keeps in the history
memories. Sixteen accumulator slices add each term into its gate's sum.
During the last pulse of a dwell the slices pass the final sums to the N
moment engines instead of writing them back. The engines turn the sums into
moments, and the phase unit unfolds and filters the differential phase over
the radial. The output formatter sends the records at the east edge.

.. code-block:: text

   smp_* -> sample input -> lag unit (32 multipliers) -> 16 accumulator slices
                                 ^   |                         |  final sums
                          history (6 macros)                  v
                                              N moment engines -> phase unit -> formatter -> mom_*
   AHB-Lite (hclk) -> register file -> configuration handshake -> core (clk)

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample component (H I, H Q, V I, V Q)
     - signed 16-bit integer, ``smp_data`` bits 15:0, 31:16, 47:32, 63:48
   * - product term
     - signed 24-bit, rounded as given below
   * - sum
     - signed 32-bit two's complement; it cannot overflow for M up to 256
   * - log-domain value
     - signed integer in units of 1/1024 of a binary logarithm (Q.10)
   * - angle
     - unsigned 16-bit fraction of a turn (65536 is one turn)
   * - unfolded phase
     - signed 24-bit, in 2^-16 turn

Product terms and sums
----------------------

For a sample x with components (xi, xq) and a sample y of the same gate k
pulses earlier, the lag-k product of x and y is x times the conjugate of y:
real part ``xi*yi + xq*yq`` and imaginary part ``xq*yi - xi*yq``. Each such
sum of two 16 x 16 products is a 33-bit value t, and becomes the term
``sat24((t + 256) >>> 9)``, where ``>>>`` is an arithmetic shift and sat24
clamps to -2^23 .. 2^23 - 1.

The sixteen sums per gate and their slice index s:

.. list-table::
   :header-rows: 1

   * - s
     - sum
     - term at pulse p
   * - 0
     - R_hh(0)
     - real part of h_p conj(h_p)
   * - 1
     - R_vv(0)
     - real part of v_p conj(v_p)
   * - 2, 3
     - R_hv(0) real, imaginary
     - h_p conj(v_p)
   * - 4, 5
     - R_hh(1)
     - h_p conj(h_p-1)
   * - 6, 7
     - R_hh(2)
     - h_p conj(h_p-2)
   * - 8, 9
     - R_hh(3)
     - h_p conj(h_p-3)
   * - 10, 11
     - R_vv(1)
     - v_p conj(v_p-1)
   * - 12, 13
     - R_vv(2)
     - v_p conj(v_p-2)
   * - 14, 15
     - R_vv(3)
     - v_p conj(v_p-3)

Within a dwell the pulse index p runs from 0 to M - 1. The lag-k sum of a
gate is the sum of its terms for p = k .. M - 1, so it holds M - k terms. It
is zero where M <= k.

Dwells, pulses and markers
--------------------------

``smp_first_gate`` marks the first sample of a pulse and ``smp_last_gate``
its last. ``smp_last_pulse`` is read only together with ``smp_first_gate``
and marks the first sample of the dwell's last pulse. The first pulse of a
dwell sets G, the dwell's gate count. M is the number of pulses up to and
including the one marked last. G must lie in 16 .. 512 and M in 1 .. 256.

Every dwell yields exactly G records, whatever errors occur in it. Errors
are repaired as follows and each sets its bit in the sticky error register
(see ``interface.rst``).

.. list-table::
   :header-rows: 1

   * - error
     - bit
     - repair
   * - pulse after the first ends early (``smp_last_gate`` before gate G - 1)
     - GATE_SHORT
     - the block fills the missing gates with zero samples
   * - pulse after the first has no ``smp_last_gate`` at gate G - 1
     - GATE_LONG
     - the pulse ends at gate G - 1; later samples are dropped up to the next
       ``smp_first_gate``
   * - ``smp_first_gate`` on a sample that is not at gate 0
     - MARKER
     - the current pulse is filled with zero samples to G gates (to 16 in a
       first pulse), and the marked sample then starts the next pulse
   * - sample at gate 0 without ``smp_first_gate``
     - MARKER
     - the sample is dropped; samples are dropped up to the next
       ``smp_first_gate``
   * - pulse index reaches 255 without ``smp_last_pulse``
     - M_OVER
     - pulse 255 is taken as the last pulse
   * - first pulse longer than 512 gates
     - G_OVER
     - G = 512; later samples are dropped up to the next ``smp_first_gate``
   * - first pulse shorter than 16 gates
     - G_UNDER
     - the pulse is filled with zero samples to 16 gates, and G = 16

A filled zero sample counts as a real sample of value zero in every sum and
in the history. While the block fills, ``smp_ready`` is low. Dropped samples
are accepted (``smp_ready`` high) and have no effect.

The following details settle the table's edge cases.

- A first pulse that reaches 512 samples without ``smp_last_gate`` ends
  there with G = 512. G_OVER is set only if the next sample lacks
  ``smp_first_gate``. If it has the marker, MARKER is set instead and the
  sample starts the next pulse.
- GATE_LONG is set on the sample at gate G - 1 that lacks
  ``smp_last_gate``, even when the next sample starts a pulse.
- ``smp_first_gate`` in the middle of a first pulse sets MARKER only. G
  becomes the larger of the count so far and 16.
- Dropped samples raise no further errors.
- ``smp_last_pulse`` on a sample without ``smp_first_gate`` is ignored.
- M_OVER is set on the first sample of pulse 255 when ``smp_last_pulse`` is
  missing, so M = 256.
- A single sample with both markers is G_UNDER in a first pulse and
  GATE_SHORT in a later one.
- A dwell takes the pending configuration at the accepted sample that starts
  its pulse 0.

Accumulation
------------

The history holds, for each gate, the samples of the three previous pulses
in slots p mod 3 (H and V, one macro each). At each pulse but the last the
current sample is written into slot p mod 3 after the slot's old content,
pulse p - 3, has been read.

A slice adds its term into the stored sum at p > k, writes the term alone at
p = k and does nothing at p < k. On the last pulse nothing is written back.
Each slice instead passes its final sum: zero where p < k, the term alone
where p = k, and the stored sum plus the term where p > k.

Moment engines
--------------

The block has ``ENGINES`` = N engines, N in 1 .. 4. Last-pulse gates are
dealt to the engines in rotation, continuing from the last engine used across
dwell boundaries, and a gate is admitted only when its engine took its
previous gate at least 4 cycles earlier. A dwell therefore takes (M - 1) G +
ceil(4G / N) cycles of accepted samples when no other wait occurs. This is
an upper bound, which a dwell can beat by a few cycles where N does not
divide G.

Each engine receives the 16 final sums of a gate and computes the results
below. The steps use these functions.

LOG2(x), for an unsigned x of up to 40 bits: 0 where x = 0. Otherwise let e
be the index of the most significant one and f the ten bits below it
(``(x << (10 - e))`` or ``(x >> (e - 10))``, taking bits 9:0). The result is
``1024 e + f + LCORR[f >> 5]``.

EXP2(y, b), for a signed Q.10 value y: let i = ``y >>> 10``, f = ``y & 1023``,
m = ``1024 + f + ECORR[f >> 5]`` and h = i + b - 10. The result is
``m << h`` where h >= 0 and ``m >> -h`` otherwise, clamped to 65535.

LOG2 and EXP2 are approximations with errors below 0.008. They are not exact
at powers of two (LOG2(1024) = 10247), since the first table entries are
mid-bin corrections.

LCORR = 7, 20, 31, 41, 50, 58, 65, 71, 76, 80, 83, 86, 87, 88, 88, 88, 86, 84,
82, 79, 75, 71, 67, 61, 56, 50, 43, 36, 29, 21, 13, 4.

ECORR = -5, -14, -23, -31, -39, -46, -53, -59, -65, -70, -74, -78, -82, -84,
-86, -87, -88, -88, -87, -86, -84, -81, -77, -72, -67, -61, -54, -46, -38,
-28, -17, -6.

These are ``round(1024 (log2(1 + c) - c))`` and ``round(1024 (2^c - 1 - c))``
at c = (j + 0.5) / 32.

VEC(x, y) is a vectoring CORDIC on signed inputs of up to 34 bits, worked in
36-bit signed registers. Where x < 0 both are negated and the angle starts
at 2^23, else at 0. For i = 0 .. 15: if y >= 0 then x, y, z become
``x + (y >>> i)``, ``y - (x >>> i)``, ``z + ATAN[i]``, otherwise
``x - (y >>> i)``, ``y + (x >>> i)``, ``z - ATAN[i]``, all from the old
values, with z a 24-bit angle that wraps. The magnitude is the final x,
scaled by K = 1.64676, and the angle is ``((z + 128) >> 8) mod 65536``.
ATAN = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430,
5215, 2608, 1304, 652, 326, 163, 81, which is ``round(2^24 atan(2^-i) / 2 pi)``.

Constants: LK = 737 (1024 log2 K), LN2 = -541 (1024 log2 ln 2), KDB = 3083
(so that ``(L x 3083 + 2048) >>> 12`` turns Q.10 binary logarithms into 1/256
dB of power), KRC = 1541 (1/256 dB of 20 log10 per binary logarithm, applied
as ``(L x 1541 + 512) >>> 10``).

Per-dwell values, set when the engine takes the dwell's first last-pulse
gate: LM_k = LOG2(M - k) for k = 0..3 (0 where M <= k), LWS =
LOG2(WIDTH_SCALE), MNH = M x NOISE_H, MNV = M x NOISE_V, THR = SNR_THR x MNH.

Per gate, with S0 .. S15 the final sums:

1. Noise-corrected powers SH = S0 - MNH and SV = S1 - MNV, as signed 34-bit.
   The SNR test passes where ``SH << 8 >= THR`` (flag SNR_OK). The
   multi-lag path is taken where M >= 4 and SNR_OK is clear (flag ML).
   SHC and SVC are SH and SV clamped to at least 1; flag LOW_POWER is set
   where SH <= 0 or SV <= 0. SC = SHC + SVC.
2. Vectoring: ``(AHV, PHV) = VEC(S2, S3)``, ``AH1 = |VEC(S4, S5)|``,
   ``AV1 = |VEC(S10, S11)|``, ``AH2 = |VEC(S6, S7)|``,
   ``AV2 = |VEC(S12, S13)|``, ``(A1, P1) = VEC(S4 + S10, S5 + S11)`` and
   ``A3 = |VEC(S8 + S14, S9 + S15)|``.
3. Logarithms: LHV = LOG2(AHV) - LK. On the lag-0 path LSH = LOG2(SHC) -
   LM_0, LSV = LOG2(SVC) - LM_0, and LR = LOG2(SC) - LM_0 - (LOG2(A1) - LK -
   LM_1). On the multi-lag path, with Lx = LOG2(Ax) - LK - LM_k for lag k:
   LSH = ((4 LH1 - LH2) x 21845) >>> 16, LSV likewise from LV1 and LV2, and
   LR = (LOG2(A1) - LK - LM_1) - (LOG2(A3) - LK - LM_3).
4. Z = sat16(Z_OFFSET + ((LSH x 3083 + 2048) >>> 12) + RC), where RC =
   ``(LOG2(RANGE_OFFSET + g) x 1541 + 512) >>> 10`` for gate g.
5. ZDR = sat16(ZDR_OFFSET + (((LSH - LSV) x 3083 + 2048) >>> 12)).
6. RHO = EXP2(LHV - LM_0 - ((LSH + LSV) >>> 1), 15).
7. Velocity: with P1 read as a signed 16-bit angle a, V = clamp((a x
   VEL_SCALE + 16384) >>> 15, -32767, 32767). V is positive where h_p leads
   h_p-1 in phase (P1 > 0). With the usual receiver, in which an echo's phase
   falls as its range grows, that is a target moving toward the radar. The
   range is symmetric, so that every V has its negation.
8. Width: where LR <= 0, SIGMA = 0. Otherwise SIGMA = EXP2(LWS + ((LOG2(LR)
   - 10240 + LN2 - D) >>> 1), 0), with D = 3072 on the multi-lag path and 0
   on the lag-0 path.
9. Where M = 1, V and SIGMA are 0 (flag M_SHORT). Flag NO_ML is set where
   M < 4.
10. PHI = (PHV - PHIDP_OFFSET) mod 65536. The gate passes the phase test
    (flag PHASE_OK) where SNR_OK is set, LOW_POWER is clear and RHO >=
    RHO_THR. A gate whose H power clears the SNR threshold while its V power
    is at or below its noise has no usable phase, even though SVC clamps to 1
    and RHO can then exceed RHO_THR, so the phase unit holds there.

sat16 and clamp(x, lo, hi) clamp to -32768 .. 32767 and to lo .. hi. All shifts of negative values are
arithmetic, and every intermediate is wide enough not to wrap.

The engine's resources are two vectoring units, two LOG2 units for the
moment operands, one EXP2 unit, and a small LOG2 for the width and range
terms. Each unit accepts one operation per cycle. A gate's uses of each unit
fall within 4 consecutive cycles at fixed offsets from its arrival, so gates
spaced 4 or more cycles apart never meet on a unit, and every engine has the
same latency of 29 cycles. The schedule, with cycle 0 the arrival of the
final sums:

.. list-table::
   :header-rows: 1

   * - cycle
     - vectoring 0
     - vectoring 1
     - LOG2 0 (multi-lag / lag-0)
     - LOG2 1 (multi-lag / lag-0)
     - small LOG2
     - EXP2
   * - 0
     - R_hv(0)
     - R_hh(1)
     -
     -
     -
     -
   * - 1
     - R_vv(1)
     - R_hh(2)
     -
     -
     -
     -
   * - 2
     - R_vv(2)
     - lag-1 sum
     -
     -
     -
     -
   * - 3
     - lag-3 sum
     -
     -
     -
     -
     -
   * - 17
     -
     -
     - AHV / AHV
     - AH1 / SC
     -
     -
   * - 18
     -
     -
     - AV1 / SHC
     - AH2 / none
     -
     -
   * - 19
     -
     -
     - AV2 / SVC
     - A1 / A1
     -
     -
   * - 20
     -
     -
     - A3 / none
     -
     -
     -
   * - 23
     -
     -
     -
     -
     - LR
     -
   * - 24
     -
     -
     -
     -
     - RANGE_OFFSET + g
     -
   * - 26
     -
     -
     -
     -
     -
     - RHO
   * - 27
     -
     -
     -
     -
     -
     - SIGMA

The multi-lag path needs 7 vectoring and 9 logarithm operations per gate,
against 8 vectoring and 10 logarithm slots in 4 cycles. A schedule tied to
frames of 4 cycles would fail for gates spaced 5 to 7 cycles apart, which
the admission rule allows. ``res`` is meaningful only while ``res_valid`` is
high. ``eng_busy`` for a tag rises the cycle after ``fin_valid`` and falls
after the ``res_valid`` cycle.

Phase unit
----------

The phase unit makes two passes over each radial (dwell). Its two phase
buffers alternate between radials.

Pass 0 runs as the engines deliver gates, in gate order. It keeps U, the
unfolded phase of the previous gate, which starts at 0 for each radial. For
gate g the candidate is ``C = U + sign16(PHI - U mod 65536)``, the value
nearest to U whose turn fraction is PHI. Where PHASE_OK is set, U becomes C,
otherwise U holds. U mod 65536 is written to the radial's buffer at address
g. The other results park in the radial's parking set (below). U wraps at
24 bits in both passes.

Because U starts at 0, PHIDP_OFFSET must remove the system phase, or the
first gate that passes the test steps the phase and KDP at the start of the
radial.

Pass 1 starts once pass 0 of the radial has written all G gates and pass 1
of the previous radial has read all its gates. It reads one gate per cycle,
rebuilds U from the buffer by the same nearest-turn rule, starting from 0,
and streams the gates x_g = U_g with their PHASE_OK flags q_g through two
filter iterations. A window of 2W + 1 gates reaches past the radial's ends by
repeating its first and last gate. W is the register FILTER_W (0 to 15), and
RECIP[W] = round(65536 / (2W + 1)), RSQ[W] = round(2^20 / sum of j^2 over
j = -W..W), with RSQ[0] = 0:

RECIP = 65536, 21845, 13107, 9362, 7282, 5958, 5041, 4369, 3855, 3449, 3121,
2849, 2621, 2427, 2260, 2114.

RSQ = 0, 524288, 104858, 37449, 17476, 9533, 5761, 3745, 2570, 1840, 1362,
1036, 807, 640, 517, 423.

1. Running mean: m_g = ``((sum of x_{g+j}, j = -W..W) x RECIP[W] + 32768) >>> 16``.
2. Replacement: y_g = x_g where q_g is set and ``|x_g - m_g| <= PHI_THR``,
   otherwise y_g = m_g and the gate's flag REPLACED is set.
3. Fit: PHIF_g = ``((sum of y_{g+j}) x RECIP[W] + 32768) >>> 16`` and
   KDP_g = ``sat16(((sum of j y_{g+j}) x RSQ[W] + 32768) >>> 16)``.
4. The record carries PHIDP = sat16((PHIF + 8) >>> 4), in 2^-12 turn, and
   KDP, in 2^-20 turn per gate.

Pass 1 reads a gate's buffer word first and its parked word 15 entries
later, as the gate reaches the centre of the first window, where the
replacement needs its PHASE_OK flag. Window centres sit a fixed 15 entries
behind the newest entry, so the latency does not depend on W. When no radial
is ready, the unit issues 30 flush entries so that the last gates leave, and
when W grows by d from one radial to the next, d flush entries separate
them. Pass 1 starts in the cycle of pass 0's last write of the radial.

When pass 0 writes the buffer that pass 1 reads in the same cycle, the write
goes first and pass 1 waits. In the overlap of design review case C1 it can
wait many cycles, until the parking guard stops the writing radial. A
stalled moment stream holds pass 1 back, since it issues entries only while
the formatter has room for all that are in flight.

Parking
-------

Each radial parks its engine results (96 bits per gate) in one set of three
accumulator macros: slices 8, 9 and 14 (lag-3 macros) for even radials and
slices 6, 7 and 12 (lag-2 macros) for odd ones, counting radials from reset.
Word 0 holds {ZDR, Z}, word 1 {V, RHO}, word 2 {FLAGS, SIGMA} in the upper and
lower halves. A set holds nothing of its own radial's sums once the last pulse
has read them.

A set is pending from the end of its radial's last pulse until pass 1 has
read its last gate, and it can be pending for two radials at once. The
sample input holds ``smp_ready`` low before a sample that would write word g
of a pending set that pass 1 has not yet read, or read any word of a pending
set. A last-pulse gate counts as a write of word g of its own radial's set,
because its results will park there. A read waits for the whole pass 1,
since pass 1 uses the set's read port. The sample input likewise holds back
the first gate of a last pulse while the engines or the phase unit still
hold the radial two before it, which uses the same per-dwell registers.

With consecutive dwells of equal G >= 64 and a ready moment stream, no such
wait occurs for any M from 1 to 256. With fewer than four engines the last
pulse is admitted at N gates in 4 cycles, and its tail can drain from the
three-sample input buffer while the next dwell's first samples are offered,
so ``smp_ready`` can fall in the first gates of a dwell as well. That time
belongs to the dwell before and is part of its bound. When G falls, the new dwell can wait
once at its pulse 2 or 3, until pass 1 of the older radial has passed the
gates it needs. The wait is shorter than the older radial's G cycles plus
64.

Records
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 15:0
     - Z
     - signed, 1/256 dB
   * - 31:16
     - ZDR
     - signed, 1/256 dB
   * - 47:32
     - RHO
     - unsigned, 2^-15
   * - 63:48
     - V
     - signed, 0.01 m/s with VEL_SCALE the Nyquist velocity in 0.01 m/s,
       -32767 .. 32767, positive toward the radar
   * - 79:64
     - SIGMA
     - unsigned, 0.01 m/s with WIDTH_SCALE = lambda / (2 pi sqrt(2) T)
   * - 95:80
     - PHIDP
     - signed, 2^-12 turn
   * - 111:96
     - KDP
     - signed, 2^-20 turn per gate
   * - 118:112
     - FLAGS
     - bit 0 ML, 1 SNR_OK, 2 PHASE_OK, 3 REPLACED, 4 LOW_POWER, 5 M_SHORT, 6 NO_ML
   * - 127:119
     - gate index g
     -

Records leave in gate order, radial after radial, with ``mom_last`` on gate
G - 1.

Configuration
-------------

Software writes the configuration registers in the ``hclk`` domain and then
sets APPLY. The register file copies the set as it stands at the end of the
APPLY write (for a held APPLY, when its transfer starts) into a transfer
register that has no reset and sends it to the core by a four-phase request
and acknowledge handshake, into the core's pending copy. A register written
after that waits for the next APPLY. The sample input takes the pending copy
at the first gate of each dwell, and the copy then travels with the dwell
through the engines, the phase unit and the formatter. A dwell is never
computed with two configurations.

The core loads a set into its pending copy only while no sample with
``smp_first_gate`` waits in the sample input's buffer. A dwell is therefore
computed with the set that was pending when its first sample was accepted,
however long that sample waits behind a fill, the parking and engine rules
or a stalled moment stream. For that time CTRL.APPLY reads 1.

An APPLY written while a transfer runs is held and started when the
handshake is idle again.

Status returns the same way. The core sends its dwell count and the error
events since its last transfer, and the register file ORs the events into
the sticky error register. The core reports after every change and once after either
reset, and a change is visible in STATUS, ERRORS and DWELLS within 16
``hclk`` cycles of the core's handling of it. An error is handled when the
sample input reaches its sample, which can wait behind a fill or the parking
and engine rules. An event not yet reported when a reset arrives may be lost.
Either reset clears STATUS and DWELLS on the fabric side until the next
report. After ``hresetn`` alone, DWELLS shows the core's count since its own
reset.

Clocks and resets
-----------------

The core clock ``clk`` runs at 125 MHz or, in the 133 MHz grade, at
133 MHz. The fabric clock ``hclk`` runs at 50 MHz in both grades. The two
are asynchronous. Every signal that crosses passes a two-stage
synchronizer (request, acknowledge, and the foreign reset), and held data is
taken only after its request has been synchronized.

``rst_n`` resets the core. It is asserted asynchronously and released
through a two-stage synchronizer in ``clk``. A synchronized copy of
``rst_n`` also resets the ``hclk`` half of both handshakes.

``hresetn`` resets the register file directly. Its release is synchronous to
``hclk``, as AHB-Lite requires, and is timed like an AHB input. A
synchronized copy of ``hresetn`` resets the ``clk`` half of both handshakes.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
     - afterwards
   * - ``rst_n`` alone
     - the whole core, records in flight, the pending copy
     - the registers, including the applied set
     - the register file sends the set of the last APPLY again, also one
       whose transfer the reset cut off, and ``smp_ready`` stays low until
       the core has it; the next sample must start a dwell
   * - ``hresetn`` alone
     - the registers (to their reset values), the sticky errors, the handshakes
     - the core and the dwells in flight
     - the register file sends its reset values, and CTRL.APPLY reads 1
       until the core holds them; dwells whose first sample is accepted
       after they arrive use them
   * - both
     - everything
     -
     - the register file sends its reset values, and ``smp_ready`` stays low
       until the core has them; the next sample must start a dwell

Each reset must be held low for at least 4 cycles of the slower clock
(80 ns), so that the synchronized copy reaches the other domain's half of
every handshake. While the core is in reset, ``smp_ready`` and ``mom_valid``
are low. While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is
OKAY. An AHB transfer whose address phase falls in the first ``hclk`` cycle
after ``hresetn`` rises is served normally.

With ``test_mode`` at 1 the reset synchronizers are bypassed and the reset
pins drive the registers directly, so a reset acts with no clock edge and
``clk`` may be stopped while it is low. Once the register file has raised its
request, ``smp_ready`` then rises by the fifth ``clk`` edge. ``test_mode``
changes only while both resets are low, or two clock edges or more after
they rose. Every control output is known from the moment both resets are
low.

Speed grades
~~~~~~~~~~~~

One layout serves two speed grades, which differ only in the period of
``clk`` and in the stream budgets that follow from it. The functional
constraints are one body (``constraints/nzega_meu_func_grade.sdc``), read by
a short file per grade that sets the core period and the share of it that
each stream takes outside the block. Scan shift runs at 25 MHz (40 ns on
both clocks) in both grades, with one set of shift constraints.

.. list-table::
   :header-rows: 1

   * - item
     - 125 MHz grade
     - 133 MHz grade
   * - ``clk`` period
     - 8.0 ns
     - 7.5 ns
   * - ``hclk`` period
     - 20 ns
     - 20 ns
   * - uncertainty
     - 0.24 ns setup, 0.05 ns hold
     - the same
   * - derates
     - 0.95 early and 1.05 late
     - the same
   * - corners
     - setup at the slow corner, hold at the fast corner
     - the same
   * - sample stream, base revision (45%)
     - 3.6 ns
     - 3.375 ns
   * - sample stream, ECO revision (55%)
     - 4.4 ns
     - 4.125 ns
   * - moment stream, base revision (40%)
     - 3.2 ns
     - 3.0 ns
   * - moment stream, ECO revision (45%)
     - 3.6 ns
     - 3.375 ns
   * - AHB-Lite
     - 8 ns of 20 ns
     - 8 ns of 20 ns
   * - resets and crossings between ``clk`` and ``hclk``
     - 8.0 ns, no hold check
     - 7.5 ns, no hold check
   * - clock insertion delay, slow corner
     - at most 3.0 ns (target 2.6 ns)
     - the same
   * - clock skew over every sink, slow corner
     - at most 0.6 ns (target 0.5 ns)
     - the same
   * - power on the workload
     - at most 147 mW
     - at most 157 mW
   * - functional constraints (base, ECO)
     - ``constraints/nzega_meu_func.sdc``,
       ``eco/constraints/nzega_meu_func.sdc``
     - ``constraints/nzega_meu_133_func.sdc``,
       ``eco/constraints/nzega_meu_133_func.sdc``
   * - sign-off configurations (base, ECO)
     - ``signoff/nzega_meu.toml``, ``signoff/nzega_meu_eco.toml``
     - ``signoff/nzega_meu_133.toml``, ``signoff/nzega_meu_eco_133.toml``

The stream budgets are shares of the core period, as the locked limits of
the 133 MHz grade give them, so a budget in ns is smaller at 133 MHz. The
157 mW goal is release 2.0's 146.36 mW scaled to 7.5 ns, plus 0.5%. Both
goals lie within the project's 162 mW. The four sign-off configurations
share ``signoff/nzega_meu.common.toml``, and the ECO's limits of each grade
are written from the locked limits of that grade.

The layout is closed once, at 7.5 ns, against
``constraints/nzega_meu_layout_func.sdc``. Its sample stream takes the ECO
revision's 55% (4.125 ns), the tighter of the two revisions, because the
ECO changes no cell on that stream and the base layout must already meet
it. Its moment stream takes the base revision's 40% (3.0 ns), since the ECO
builds the moment wires again. The 125 MHz grade's sign-off judges the
same layout.

Sizing
------

``ENGINES`` was planned at 4 and is accepted from 1 to 4. The first
synthesis of the full design gave 108,082 cells at N = 1, 133,509 at N = 2
and 178,579 at N = 4, so ``ENGINES`` is set to 1, the value nearest 110,000
cells. The dwell time is then (M - 1) G + 4G cycles.

Implementation
--------------

Memories
~~~~~~~~

Sixteen RM_IHPSG13_2P_512x32_c2_bm_bist hold the sums (one per slice), six
hold the history and two RM_IHPSG13_1P_512x16_c2_bm_bist hold the phase
buffers. Each sits behind a wrapper that ties the delay pins to 1, the BIST
inputs to 0 and the bit masks to 1, and forces the memory enables low while
``scan_en`` is 1. Port A reads and port B writes.

Every macro input is launched by a falling-edge register that a rising-edge
register feeds directly, and every read port ends in a rising-edge register
with no logic before it. A request that the unit presents in cycle c reaches
the macro at the rising edge that ends cycle c + 1, and its read data is in
the wrapper's output register during cycle c + 3.

The falling-edge request flags take no reset. They load the cleared
rising-edge flags at the first falling edge of ``clk`` in reset, so the
macro enables are known and low from then on. The enables are gated by
``scan_en`` after the flags, and ``scan_en`` may change in scan shift only
in the window after a rising edge that ``integration.rst`` gives. A scan
test does not keep the memories' contents.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
   * - top
     - nzega_meu
     -
   * - sample input and dwell control
     - meu_sample_in
     - u_sample
   * - lag unit
     - meu_lag_unit
     - u_lag
   * - history wrapper
     - meu_sram_2p
     - g_hist[h].u_hist (h 0..2 H slots, 3..5 V slots)
   * - accumulator slice
     - meu_acc_slice
     - g_acc[s].u_acc, with its wrapper u_sram
   * - array pipeline
     - meu_array_pipe
     - u_array
   * - dwell constants
     - meu_dwell_const
     - u_dconst
   * - moment engine
     - meu_engine
     - g_eng[n].u_eng
   * - phase unit
     - meu_phase_unit
     - u_phase, with buffers u_buf0 and u_buf1
   * - output formatter
     - meu_formatter
     - u_fmt
   * - register file
     - meu_regfile
     - u_regs

Unit interfaces
~~~~~~~~~~~~~~~

The package ``meu_pkg`` holds the shared types: ``meu_cfg_t`` (the register
set), ``meu_dconst_t`` (per-dwell engine values) and ``meu_result_t`` (an
engine's results for one gate). Signals between units, all in ``clk``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - rule
   * - register file
     - sample input
     - ``cfg_valid``, ``cfg``
     - ``cfg`` is the pending copy; ``cfg_valid`` is set once the core holds
       a set since its reset
   * - sample input
     - register file
     - ``err_event[5:0]``
     - one-cycle pulses, bit order of the error register
   * - sample input
     - register file
     - ``start_waiting``
     - set while a sample with ``smp_first_gate`` is in the input buffer;
       the pending copy does not load while it is set
   * - formatter
     - register file
     - ``stat_dwells[31:0]``
     - dwells whose last record has left since reset
   * - sample input
     - dwell constants
     - ``dc_load``, ``dc_tag``, ``dc_m[8:0]``, ``dc_cfg``
     - pulse with the first gate of a last pulse; the values are ready in
       slot ``dc_tag`` within 4 cycles
   * - dwell constants
     - engines
     - ``dconst[1:0]``
     - indexed by the dwell tag (dwell parity)
   * - accumulator slices
     - engines
     - ``fin_valid[N-1:0]``, ``fin_gate[8:0]``, ``fin_tag``, ``fin_last``,
       ``fin_sums[511:0]``
     - one-hot valid; sum s in bits 32s+31:32s; ``fin_last`` marks gate G - 1;
       at least 5 cycles after ``dc_load`` for the dwell's first gate
   * - engines
     - sample input
     - ``eng_busy[1:0]``
     - a gate of that tag is inside an engine
   * - engines (ORed)
     - phase unit
     - ``res_valid``, ``res`` (``meu_result_t``)
     - gate order; at most one per cycle, since every engine has the same
       latency
   * - sample input
     - phase unit
     - ``pcfg_push``, ``pcfg_gates[9:0]``, ``pcfg_w[3:0]``, ``pcfg_phi_thr[15:0]``;
       back ``pcfg_full``
     - pushed with the dwell's last admitted gate, since G of a one-pulse
       dwell is known only then; the phase unit holds two and needs the
       entry at the start of pass 1
   * - phase unit
     - slices 6, 7, 8, 9, 12, 14
     - ``pk_we``, ``pk_wset``, ``pk_waddr[8:0]``, ``pk_wdata[95:0]``
     - parking write; set 0 is slices 8, 9, 14 and set 1 is 6, 7, 12
   * - phase unit
     - the same slices
     - ``pk_re``, ``pk_rset``, ``pk_raddr[8:0]``; back ``pk_rdata[95:0]``
     - read data is valid exactly 4 cycles after ``pk_re``
   * - phase unit
     - sample input
     - ``pk_rdptr[1:0][9:0]``, ``pass1_done[1:0]``
     - gates read so far by the running pass 1 of each set (0 when none
       runs); a pulse when a set's pass 1 has read its last gate
   * - phase unit
     - formatter
     - ``rec_valid``, ``rec_data[127:0]``, ``rec_last``; back ``fmt_free[5:0]``
     - the formatter's queue holds 16 records, more than the 13 that can
       be in flight in pass 1; pass 1 issues an entry only while
       ``fmt_free`` exceeds the entries issued in the last 13 cycles

Floorplan
~~~~~~~~~

The outline was fixed at RTL freeze from that day's netlist of 108,082
cells, whose cells and macros cover 5,223,593 um2. At the starting
utilization of 62% and an aspect of 1.4 to 1 this gives a core of
3434.40 x 2449.44 um, snapped to the site (0.48 um) and row (3.78 um) grid.
The die adds 20.16 um in x and 22.68 um in y for the supply ring, so it
measures 3474.72 x 2494.80 um.

The 22 two-port macros (685.49 x 219.77 um) stand in three columns of eight
rows, R1 at the south edge to R8 at the north edge. Eight rows take
1758.16 um of the core's height, which leaves four channels of 172.8 um,
each facing the pin edges of six macros. The west strip for the lag unit is
450 um wide and the columns are 70 um apart, so the array spans 2196.5 um
and the east region keeps 788 um for the engine, the phase unit, the
formatter and the register file. The two phase buffers stand in the
northeast corner. Column 1 holds the history in R1 to R3 and R6 to R8,
column 2 the lag-0 and lag-1 sums and column 3 the lag-2 and lag-3 sums,
which are also the parking sets.

The core clock pin ``clk`` and the core reset ``rst_n`` are placed on the
south edge at the southwest corner, on Metal2, and every other pin keeps its
edge and place rule (``integration.rst``). The placement check
(``scripts/check_place.tcl``) fails unless ``clk`` and ``rst_n`` lie on the
south edge within 60 um of the core's west edge.

Each accumulator slice is placed in a region of the channel that its
macro's pins face, as wide as the macro and 40 um deep. The region holds the
slice's registers and the adder that forms its final sum and write data, so
that adder never straddles a macro row. About 490 cells fill each slice's
region to about half. From release 2.1 each history unit (``g_hist[0]`` to
``g_hist[5]``) has a region of the same size in front of its macro's pins.
Left free, the history units' read registers stood far enough from their
macros that repair buffered the read data, and 30 read data nets of the
history macros had a buffer of up to 0.105 ns in the read path.

The port side of the sample input is held in an inclusive region at its
pins on the west edge, 77.8 x 399.2 um, sized for half density
(``flow/unit_regions.tcl``). It contains the gates from the ``smp_*``
inputs to the data pins of the first registers, those registers, and the
cone of ``smp_ready``, which came to 206 registers and 283 gates. Left
free, placement split the sample FIFO between its pins and the array's
centre channel. A first version of the region took every gate in the fan-in
of every ``u_sample`` register. That pulled the core reset's bypass
multiplexer and the configuration logic to the west edge as well, and the
reset recovery then missed by 3.0 ns at placement, so the region holds the
port side alone.

The moment engine has no region. Its vectoring stages alone hold about
3,000 flip-flops plus their adders (0.13 to 0.17 mm2). That is more than
the free area of a channel over columns 2 and 3, which is about 0.134 mm2
once the slice regions are taken. The engine therefore stays where
placement puts it along the channels.

Spare cells stand in islands over every standard-cell area, so that a
logic change after the masks are made costs metal and via layers alone. A
grid of 21 by 15 points, 163.5 um apart in x and 163.3 um in y, is laid over
the core. A point on a row gets its island at the emptiest place within
40 um, nearer places preferred, and a point over a macro moves out to the nearest place where an
island fits, which lies in the west strip, a channel or the east region.
An island that would stand within half a pitch of one already placed is
dropped, which leaves 206 islands. Islands keep out of the slice regions.
Every island holds one each of the cells in the table below, inputs tied
low through its own ``sg13g2_tielo`` cells (at most 8 inputs each, placed
among them) and outputs open. The islands nearest the middles of the
moment bus hauls to the north edge (see ``eco.rst``) carry one more
``sg13g2_buf_4`` for each haul, 131 in four islands of the east region. The
spares come to 3,015 cells, 2.2% of the 140,058 placed cells of release
2.1, and the ties to 837. Every standard cell of the layout, fill included,
lies within 150 um of a spare of each kind (146.5 um at most in release
2.1).

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - inverters
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
   * - buffers
     - ``sg13g2_buf_1``, ``sg13g2_buf_4`` (the moment haul repeater)
   * - two-input gates
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
       ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
   * - mux
     - ``sg13g2_mux2_1``
   * - AOI and OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
   * - antenna diode
     - ``sg13g2_antennanp``

A spare is named ``spare_ISLAND_KIND_N`` and its tie nets
``spare_ISLAND_tie_N``, where the island is named after its grid point
(``c20_r11`` is column 20, row 11, counted from the southwest) and the kind
is the cell name without ``sg13g2_``. The spares are placed after global
placement as fixed cells and kept from the repairs and the tree builder.
Release 2.0 is a new mask set, so its islands are placed afresh on its own
placement by the same rules. Because revision 2 is in its base logic, no
spare is used by a fix, and the islands around the engine's velocity and
phase registers, which release 1.3's fix drained, are full again.

Every macro read ends in a register within 30 um of the macro's pins. The
two-port macro's clock-to-``A_DOUT`` is 6.56 ns at the slow corner (6.88 ns
with the 5% derate), and a read takes up to 7.03 ns with the derate. With
0.24 ns of uncertainty and 0.32 ns of setup, this leaves about 0.4 ns for
wire and skew at 8.0 ns. At 7.5 ns they come to -0.09 ns before any wire or
skew. Every read at 7.5 ns therefore needs the clock lead that the derived
read clocks give, in which the read registers are clocked one leaf stage
after their macro's read clock (Clock tree). The macro inputs are launched on the
falling edge, which leaves about 3 ns of hold margin against the macros'
1.03 ns requirement and about 2 ns of setup margin at 8.0 ns, of which the
shorter half period at 7.5 ns takes 0.25 ns.

Clock tree
~~~~~~~~~~

The core clock enters at the southwest corner and reaches
about 20,000 registers, the 44 clock pins of the two-port macros, the two
phase buffers and the clock gates, nearly all registers behind a gate. The
insertion delay target is 2.6 ns and the skew target 0.5 ns, within the
limits of 3.0 and 0.6 ns. The clock tree check (``make check_clock_tree``)
holds the tree to them over every sink at the slow corner, without
derates.

The tree builder grows the tree from the pin against the functional
constraints alone (``constraints/nzega_meu_tree.sdc``), with each clock gate
as the root of its bank's subtree. It uses ``sg13g2_buf_16`` down to
``sg13g2_buf_2`` with clusters of at most 8 sinks within 100 um, because the
library limits fanout to 8, routes on Metal4 to TopMetal1, aims at 0.08 ns
of slew at the registers and is bounded to 0.4 ns of skew.

Every sink lies behind the chain of buffers that the builder runs from the
corner pin to the first branch of its tree, so that chain sets the insertion
delay of the whole tree. The builder places it where its own tree starts,
which can lie well past the branch, in buffers of any size. The chain is
therefore laid again on the straight line from the pin to the middle of the
branch's loads, one ``sg13g2_buf_16`` for every 1200 um or part of it, but
no fewer than the builder used, on the rule of double width and spacing, and
held against the repairs (``flow/clock_trunk.tcl``). Every sink comes
earlier by the same amount, and the skew stays as it is
(``runs/clock_pin.rst``).

A macro read leaves no room for the spread of that tree at 7.5 ns
(Floorplan), so the read side of each two-port macro then gets a clock of
its own (``flow/macro_clocks.tcl``). Each of the 22 read clock pins
(``A_CLK``) gets a driver beside the pin. The driver is fed from the tree
net on the pin's branch that puts the pin about 0.30 ns ahead of the
registers' median arrival at the placement estimate, found by trying the
nets near the pin with ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``. The macro's 32 read registers (``rd_data``) are moved
onto leaves of ``sg13g2_buf_2``, up to 8 registers each, which the same
driver drives. The read registers are therefore clocked one leaf stage
(about 0.22 to 0.28 ns) after the macro's read clock by construction. This
gives every read its clock lead, wherever the builder would have put the
registers in the tree's spread. The read registers' own paths into the
slice's adder keep over 0.5 ns. The write clock pins (``B_CLK``) stay on the
builder's leaves, because the write data is launched on the falling edge
and would lose what the read gains.

The drivers are placed on estimates. On the routed layout,
``flow/clock_trim.tcl`` extracts as sign-off does and moves each read
driver's input, in up to three rounds, to the free clock net near it that
puts its read registers 0.08 ns under the latest of the other sinks. A free
net is one behind buffers alone, never behind a clock gate or another read
driver. The routed repair then starts from the trimmed layout and repairs
hold around the moved clocks.

Release 2.1's release run (``release_2.1_r3``) gave the following figures. The
clock figures are at each corner without derates, as the clock tree check
takes them, and the slack is sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``release_2.1_r3``
     - limit (target)
   * - latest sink, slow corner
     - 2.881 ns
     - 3.0 ns (2.6 ns), target missed
   * - skew over every sink, slow corner
     - 0.439 ns
     - 0.6 ns (0.5 ns), target met
   * - latest sink, fast corner
     - 1.337 ns
     -
   * - skew over every sink, fast corner
     - 0.228 ns
     -
   * - setup slack at 125 MHz, base and ECO revisions
     - +0.617 ns and +0.604 ns
     - at least 0 (aims +0.30 and +0.24 ns)
   * - setup slack at 133 MHz, base and ECO revisions
     - +0.117 ns and +0.104 ns
     - at least 0 (aim +0.05 ns)
   * - hold slack, fast corner, both grades and revisions
     - +0.070 ns in both revisions at both grades
     - at least 0 (aim +0.09 ns, missed)

The variants of the tree that were tried are recorded in
``runs/clock_2_1.rst``, ``runs/clock_pin.rst`` and ``runs/clock_top.rst``.

Power and clock gating
~~~~~~~~~~~~~~~~~~~~~~

The block must draw at most 162 mW at the typical corner on the
testbench's workload run (``+test=workload``, 18,102 cycles of ``clk``),
which is 10% below the 180.34 mW of release 1.1. The figure is sign-off's
power report, with the activity of a gate-level simulation of that run.
``scripts/power_breakdown.py`` splits the report by unit and by kind.
Release 1.1 split as follows (``runs/power_release_1.1.rst``):

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - note
   * - registers
     - 74.81
     - 19,761 scan flip-flops, 9,512 of them behind 28 clock gates
   * - macros
     - 54.20
     - ports already enabled only when used
   * - clock tree
     - 26.97
     - 4,202 buffers
   * - logic
     - 24.30
     -
   * - clock gates
     - 0.06
     -
   * - total
     - 180.34
     -

A flip-flop whose clock runs every cycle takes about 5.4 uW with its data
still, and about 1.0 uW with its clock gated off, so power is recovered
by gating every register bank whose load is idle for a good share of the
workload. The buffers of the tree below a closed gate stop switching too.
The measures are listed below. A gate's open share is the probability of
its enable in sign-off's activity of the workload run.

.. list-table::
   :header-rows: 1

   * - measure
     - banks
     - gate enable
     - open
   * - configuration copies
     - register file's core copy ``cfg`` (197 bits) and status transfer
       registers (39), sample input's ``dwell_cfg`` (196), dwell constants
       (673 behind 10 gates), phase unit's configuration slots and read copy
       (90)
     - the copy's load: transfer taken by the core, status transfer
       started, first beat of a dwell, load step of the dwell constants
       and slot, configuration push
     - under 0.2%
   * - AHB registers (``hclk``)
     - 11 of the 12 writable fields (192 bits, FILTER_W's 4 bits stay on
       the free clock), the configuration transfer register (196) and the
       status copy (33)
     - write decode of the field; a transfer that APPLY starts
       (``cfg_fresh``, never a re-send after a core reset, which sends the
       held set); status take
     - under 0.2% of ``hclk`` cycles
   * - front end, by stage
     - sample input's entries and beat registers, the lag unit's six
       stages, the array pipeline's read, term and final-sum stages and
       parked words, each slice's final sum, and the address and data
       registers of the 22 two-port wrappers
     - the valid of the stage before. The sample input's entries open on
       the registered ``smp_ready`` and keep a hold multiplexer on
       ``smp_valid``, so no enable comes from a port. A wrapper's address
       and data banks open on the port's request
     - 68% for the lag unit, 53% for the array pipeline, 8.5% for the
       final sums, 29 to 59% for the wrappers
   * - moment engine
     - the existing gate over the whole engine, and 15 stage gates below
       it (990 registers) that each load once per handled gate
     - engine active (a gate arriving or in flight); the stage's bit of
       the engine's token, a shift register of ``fin_valid``, so each
       stage opens at its fixed offset after every gate's arrival, for any
       spacing
     - 34% for the engine, 8.5% for each stage
   * - phase unit
     - the windows' step, output and engine banks, the unfolded phase,
       replacement, fit, KDP and record banks, and the parked words read
       back
     - the valid of the stage that feeds the bank
     - 0.01 to 9%
   * - formatter
     - the 16 queue entries and the output register (existing), and the
       dwell counter
     - entry written, record taken, last record sent
     - 0.02 to 8.5%

Release 1.2 has 178 gates, which clock 18,427 of its 19,767 registers
directly (``runs/power_release_1.2.rst``):

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers behind them
     - open share, weighted by registers
   * - phase unit
     - 39
     - 4,869
     - 0.080
   * - moment engine
     - 16
     - 3,772
     - 0.276
   * - formatter
     - 18
     - 2,224
     - 0.010
   * - accumulator slices and their wrappers
     - 48
     - 2,112
     - 0.386
   * - lag unit
     - 6
     - 1,628
     - 0.679
   * - array pipeline
     - 8
     - 1,402
     - 0.528
   * - dwell constants
     - 10
     - 673
     - 0.000
   * - register file
     - 15
     - 657
     - 0.001
   * - history wrappers
     - 12
     - 600
     - 0.285
   * - sample input
     - 6
     - 490
     - 0.218

On the workload this took the power from 180.34 to 145.47 mW: the
registers from 74.81 to 47.17 mW, the clock tree from 26.97 to 21.20 mW and
the logic from 24.30 to 23.38 mW, while the gates take 0.56 mW.

``dwell_cfg`` loads at the first beat of a dwell's pulse 0, and the phase
unit's configuration for the dwell is pushed with that beat, so a dwell
whose last gates are still queued has already passed its own set on.
Synchronizers, reset synchronizers and control flags that change in most
cycles stay on the free clock, as do the engine's vector and logarithm
pipelines, which take an operand in most cycles of an engine window. The
wrappers' read-data registers stay on it too, because a macro read leaves
little or no time for wire and skew (Floorplan) and a gated capture clock
can arrive well before the macro's. From release 2.1 they hang on leaves
behind their macro's own read clock driver (Clock tree).

Every gate is an instance of ``meu_clock_gate``, the latch-based integrated
clock gate ``sg13g2_slgcp_1``. Its enable is latched while the clock is
low, so the gated clock cannot glitch, and the enable must be settled at
the gate before the clock rises there. The gate is placed at the root of
its bank's subtree, where its clock arrives about 1 ns ahead of the
registers, so enables come from registers through shallow logic. The
clock-gating setup and hold of every enable are timed at both corners in
both modes. A gated bank loads its input whenever its gate is open, so
its gate enable equals its load condition, and a bank whose load and
gate differ keeps a hold multiplexer.

The gates behave as follows in each mode and reset.

.. list-table::
   :header-rows: 1

   * - condition
     - gates
   * - scan shift (``scan_en`` = 1)
     - The test enable of every gate is ``scan_en``, so every gate is open
       and every register shifts. Gated registers stay in their scan
       chains.
   * - test mode capture (``test_mode`` = 1, ``scan_en`` = 0)
     - Each gate follows its functional enable, which comes from
       scan-loaded registers, so the enables can be tested by capture. No
       fault coverage of them has been computed.
   * - core reset (``rst_n`` low, and until the synchronizer releases)
     - Registers with a reset clear through their reset pins, whatever
       their gate. Every enable is then a function of reset values, so it
       is known and low. Banks without a reset keep their old contents,
       which no output reads before the bank's first load.
   * - fabric reset (``hresetn`` low)
     - The AHB registers reset directly. Their write decode is low, so
       their gates stay closed until the first write after reset.
   * - after either reset
     - A gate opens in the cycle of its bank's first load.

Each gated bank carries the simulation check ``meu_gate_check``. It asserts
in every cycle outside scan shift that the bank's next state equals the one
that the same bank would take on the free clock, so a closed gate never
drops a load and an open one never loads a value that the free bank would
not. The check runs in every run of the testbench. The scan shift
simulation clocks every chain with every gated register in it, and the
clock tree check counts every sink behind the gates.

Scan enable
~~~~~~~~~~~

``scan_en`` enters on the south edge (Metal2, x = 345 um) and reaches
20,023 pins across the whole core: the ``SCE`` pins of the 19,767 scan
flip-flops and of the 178 clock gates, the 32 scan port gates at the two
ends of every chain, and the gates of the macro enables, 44 of which take
``scan_en`` inverted and 2 of which take it directly.

Through release 1.3 the net had no timing in the layout steps. Placement's
repair gave it a tree of about 3,600 small buffers and inverters, up to 46
levels deep, to which repair later added more. Sign-off held it at a
constant in both modes, and in shift it missed setup at 143 falling-edge
pins by 2.254 ns (``runs/scan_en_timing.rst``).

From release 2.0 a flow step of its own (``flow/scan_en_tree.tcl``, after
the spares) builds the tree from the placed sinks. It finds the sinks by
walking from the pin through every buffer and inverter that placement left
on the net, removes those cells, and builds the levels below bottom up,
keeping each sink's polarity. Each level needs n/F patches for n loads and a
fan-out of F, rounded up. It sorts the loads along the wider side of their
bounding box and cuts them into two parts that need half of those patches
each, and so on until every patch has at most F loads. One driver is placed
at the centre of each patch.

.. list-table::
   :header-rows: 1

   * - level
     - cell placed
     - loads each
     - drivers
   * - leaf
     - ``sg13g2_buf_4``
     - up to 8 sinks
     - 2,498
   * - branch
     - ``sg13g2_buf_8``
     - up to 8 leaves
     - 313
   * - trunk
     - ``sg13g2_buf_16``
     - up to 8
     - 40, then 5
   * - root
     - ``sg13g2_buf_16``, beside the pin
     - 6
     - 1

The fan-out of 8 is the library's limit. With leaves of 20 sinks, repair
found 1,002 fan-out violations, and with buffer removal it stripped the
tree and built the net again from ``sg13g2_buf_1``, 28 levels deep. The 44 inverted sinks get six leaves
under one ``sg13g2_inv_4``, which the root drives. Repair then sizes every
driver to its load and slew and buffers the long wires of the upper levels,
which span the macro array. The flow's repair of timing keeps every buffer
in releases 2.0 and 2.1 (``KEEP_BUFFERS``, ``-skip_buffer_removal``),
because its buffer removal would otherwise strip the tree as well. The
sizes and depth after repair are given in ``runs/scan_en_tree.rst``.

For release 2.1, keeping only the ``scan_en`` tree's drivers from repair was
tried instead. They were marked dont-touch, found by a walk from the root,
and repair was left free to remove buffers elsewhere. Repair then stripped
the core reset's distribution from its synchronizer, about 1,170
``RESET_B`` pins, and the release from ``u_rst_core`` missed recovery by
0.92 ns at placement. A balanced reset tree of fan-out 8 rooted at the
synchronizer's corner missed by 0.89 ns. With the synchronizer moved to the
centre the tree met recovery at placement (+0.80 ns), but repair on global
routes then made no progress in 25 minutes. ``KEEP_BUFFERS`` therefore
stays in release 2.1. Repair still removes no buffer anywhere in the
design, and this remains an open item.

The layout times ``scan_en``, ``scan_in`` and ``scan_out`` with the shift
budgets of the limits, 8.0 ns late and 0.0 ns early from the mean clock
arrival (``constraints/nzega_meu_scan_budget.sdc``). The layout steps time
one mode at the functional periods, so multicycle paths move each of these
checks to the shift edge or just before it: 5 periods of ``clk`` to a rising
edge (``-setup 5``, ``-hold 4``), the third falling edge to a falling one
(``-setup 3``, ``-hold 2`` with ``-fall_to``), and 2 periods of ``hclk``
(``-setup 2``, ``-hold 1``), with hold at the launching edge. At the
layout's 7.5 ns the ``clk`` checks fall at 37.5 ns and 18.75 ns after the
launch, at or before the shift edges at 40 ns and 20 ns.
Sign-off's shift mode times the same paths at 40 ns with no exception and
no case analysis on ``scan_en`` (``test_mode`` stays at 1). Its functional
mode holds ``scan_en`` at 0.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows. TopMetal1 stripes 4 um wide at a 50 um pitch
cross the whole core and join a ring of 5 um on Metal5 and TopMetal1. Metal5
straps 2 um wide at a pitch of 20.16 um cross every macro's Metal4 supply
pins (VDD!, VDDARRAY! and VSS!). Metal5 carries no stripes over the standard
cells, unlike the plan, which draws horizontal Metal5 stripes there. Such
stripes left rails near them without a via stack to TopMetal1, and the
grid does not need them, because the static drop with TopMetal1 stripes
alone is 0.144% of the supply against the 3% limit (run ``release_2.1_r3``).
Metal5 is left to the signal routes. In global routing of release 2.1's
base it carries 23.3% of its derated capacity and 2.04 m of wire, nearly
as much as Metal4, the busiest layer at 36.0% (``make route_usage``), and
stripes over the standard cells would take their tracks from those
routes. Nothing is drawn on TopMetal2, which belongs to the chip. At
about 146 mW on the workload, the block draws some 120 mA from 1.2 V. The
static drop is held within 3% per rail with feed points where the chip's
TopMetal2 straps cross the TopMetal1 stripes.

RTL freeze
~~~~~~~~~~

The RTL is frozen, with the outline above. A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit.
Release 1.2 changes the base RTL for clock gating, with the power report of
release 1.1 as its reason, and is a new mask set with the same outline, pins
and spare grid. The moment bus ECO is run again on its routed database and
judged by its own sign-off. Release 2.0 is a new mask set of revision 2
with the same outline, pins and spare grid. Its base synthesizes revision 2
(``REVISION=2``), so the velocity stage from ``v0_q`` to ``v1_q`` is timed
in one cycle like every other path, and the moment bus ECO is made again on
its routed database. Release 2.1 is a new mask set of the same RTL, with
the same outline, closed at 7.5 ns for the 133 MHz grade. Its only pin
change is the place of ``clk``.

Mask revisions
~~~~~~~~~~~~~~

Release 1.3 changes the function in three places after release 1.2's masks
were made. The change is made from the spare cells in the metal and via
layers alone, so the base layers of release 1.2 stay as they are. The low
byte of ID gives the revision of the function as an ASCII digit. A new mask
set of the same function keeps it, so releases 2.0 and 2.1, whose every
mask is new, read 0x4D455532 like release 1.3. Release 2.1 is one mask set
for both speed grades.

.. list-table::
   :header-rows: 1

   * - release
     - masks
     - function
     - ID
   * - 1.2
     - new set
     - revision 1
     - 0x4D455531
   * - 1.3
     - Metal1 to TopMetal1 and Via1 to TopVia1 on release 1.2's base layers
     - revision 2, from spare cells
     - 0x4D455532
   * - 2.0
     - new set
     - revision 2, in the base logic
     - 0x4D455532
   * - 2.1
     - new set, one for both speed grades
     - revision 2, with the configuration take of section Configuration;
       the ID is release 2.0's
     - 0x4D455532

.. list-table::
   :header-rows: 1

   * - item
     - revision 1 (release 1.2's masks)
     - revision 2 (release 1.3)
   * - ID
     - 0x4D455531
     - 0x4D455532
   * - V
     - sat16(-((a x VEL_SCALE + 16384) >>> 15)), positive for P1 < 0
     - clamp((a x VEL_SCALE + 16384) >>> 15, -32767, 32767), positive for
       P1 > 0
   * - PHASE_OK
     - SNR_OK and RHO >= RHO_THR
     - SNR_OK and not LOW_POWER and RHO >= RHO_THR

Revision 2's V equals sat16(-V) of revision 1, so revision 1 can send
-32768 and revision 2 cannot. Because the phase unit reads PHASE_OK, a gate
that revision 2 fails for LOW_POWER also changes REPLACED, PHIDP and KDP of
that gate and of the gates after it on the radial. The test cases
``velocity``, ``phase_low_power`` and ``id_decode`` fail on release 1.2's
netlist and pass on revision 2 (``runs/revision2_cases.rst``).

The RTL holds both functions. Its top-level parameter REVISION (default 2) selects one. Synthesis of
release 2.0's base sets it to 2, and that of release 1.2's base, which
release 1.3 starts from, to 1. Each change stands in the next-state or output
logic of the register or port where the ECO makes it, so that every register
keeps its name and place.

.. list-table::
   :header-rows: 1

   * - change
     - ECO point
     - patch logic
   * - V
     - D pins of ``v1_q``, from ``v0_q``
     - negation and clamp of ``v0_q``: a prefix tree of ORs over the low
       bits and an XOR a bit (``fix.rst``)
   * - PHASE_OK
     - D pin of ``phase_ok_q``
     - AND with the inverse of ``g_frame[6].g_flags.low_power``
   * - ID
     - ports ``hrdata[1:0]``, ahead of their output buffers
     - a decode of ``data_addr`` = 0 with ``data_read``, clearing bit 0 and
       setting bit 1
