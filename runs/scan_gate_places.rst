Scan gates and the fan-out limit
================================

The stitching puts an AND gate with ``scan_en`` behind each ``scan_in`` pin
and in front of each ``scan_out`` pin, so that the chains' ends are constant
in functional mode, and keeps the gates from repair so that the placement
check can find them. After run ``route_margin`` two limits were broken::

    max capacitance
    scan_tail_gate_11/X                     0.30    0.35   -0.05 (VIOLATED)

    max fanout (after placement)
    rebuffer26936/Y                           8     30    -22 (VIOLATED)

The tail gate had been placed midway between the last flop of its chain and
its pin, and drove the long half of the wire itself, which repair may not
buffer. The fan-out miss came from setup repair after placement, which
buffered part of the ``scan_en`` tree with an inverter of 30 loads and ran
after the last repair of limits.

Each head gate now stands beside the first flop of its chain and each tail
gate beside its pin, so the long wires lie on nets that repair buffers, and
placement repairs limits once more after setup repair. Run
``scan_gate_places`` then had no slew, capacitance or fan-out miss after
placement or at the end, and the ``scan_en`` tree drives at most 8 pins from
any net. Setup slack at the end fell from 0.149 to 0.058 ns, within the
change that any new placement brings; hold stayed at 0.065 ns, with no router
violations.
