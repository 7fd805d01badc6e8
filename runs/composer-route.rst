Composer: first route
=====================

Cause
-----

The first placed composer routed globally only after the router's extra
rounds, and the detailed route did not close. On the global route without
any repair it stopped with 7,365 violations, 6,834 of them between 320 and
360 um, at the foot of the upper macro stack, and the extraction refused the
result for its shorts. The layout tool's lines are in ``tools/logs/composer-route.txt``.

Above the middle the strip keeps 26 um of its 44.8 um for logic, and only M5
runs upwards over the macros. The 512 beat pins stood within 28 um just under
the foot of the upper stack, and the four beat register copies (``data_1``,
about 2,000 flip-flops) and the extraction behind them stood above it, beside
banks 0 and 1, since the middle was 85% to 89% full. So 428 of the 1,575 nets
across that line were beat nets. With a quarter of each layer kept back, as
the platform's own flow does, the global route overflowed by 32,316 tracks,
nearly all between 300 and 420 um.

Fix
---

Spreading the beat pins in eight groups over the whole span beside the
middle took only 106 nets off the line and placed 13 ps worse, and it was
dropped. The beat pins now stand on M6 along the west edge behind banks 0 and
1, so their nets run across the macros on M6 straight to the beat logic
beside them. That left 1,009 nets across the line.

The detailed route then ended with six violations, one where each pair of
stacked macros abutted: the pin at a macro's lower corner (``rd_out[0]``, on
M4, 0.048 um above its edge) had no room beside the macro below. A row now
separates stacked macros, which takes 0.81 um from the middle.

The global route is allowed its extra rounds and its report is read instead
of stopping at its first estimate, which failed at the same line. Fillers of
both threshold voltages are placed, since the rows hold SLVT cells
(``DPL-0050 No fillers found for SLVTN``).

.. list-table:: Composer before and after
   :header-rows: 1

   * - Figure
     - Beat pins beside the middle
     - Beat pins behind the upper stack, a row between macros
   * - nets across the foot of the upper stack
     - 1,575 of 1,621 tracks
     - 1,009
   * - global route overflow with a quarter of each layer kept back
     - 32,316
     - 2,242 (placement before the macro rows)
   * - placed setup WNS, TNS (func, slow corner, ideal clocks)
     - -25.2 ps, -0.28 ns
     - +14.6 ps, 0
   * - after the tree, setup WNS, TNS (estimated wires)
     - -71.0 ps, -1.76 ns
     - -8.1 ps, -0.02 ns
   * - detailed route violations
     - 7,365
     - 0

The placed figures on the left were taken before placement repair went past
its worst end, which the right column has. Every check of the floorplan
script passes on the final DEF, with 72.5% of the room outside the macros
filled, 40 scan chains of 340 to 373 flip-flops, 18.7% SLVT cells and each of
the 592 SRAM inputs behind one gate.

What remains
------------

The repair after the detailed route, on extracted wires, left two ends at
-23.3 ps. The layout tool's lines are in ``tools/logs/composer-route.txt``.

The layout tool's timer sees extracted wires only through SPEF, so the flow's
own timing reports of the routed stage, which call ``extract_parasitics``
alone, time the routed composer without wires (hold -47.4 ps, setup -3.4 ps).
The top still places its beat pins for the composer's old ones.
