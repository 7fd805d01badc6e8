Slice: raw row capture within the scan chain limit
==================================================

Cause
-----

The slice with a write command one cycle later (runs/slice-write-command.rst)
held 13,656 flip-flops against the 12,800 that its 32 scan chains of 400 can
carry. Most of the excess was the corrected 128-bit row that each of the 16
strike units registered at the end of stage 13 for its write data register.
Its stage 13 also stayed the deepest logic of the slice, with the correction
and the key compare behind the 32-input syndrome trees.

Fix
---

The write data register beside each strike macro now takes the row as read at
the end of stage 13, corrects it in place from the registered syndrome a cycle
later, and loads the new entries of a series definition the cycle after that.
Stage 13 registers only what stage 14 reads: the syndrome and parity, the
flips of the expiry index and the valid bit, the raw series ID and the outcome
of the compare on the raw word. The match of the rest of the key, the valid
bit and the ID are finished in the unit at stage 14, beside the index compare
that waits for the expiry macro anyway. Because the register holds one row
from the read of a series definition until its write, a series definition
waits two cycles behind another one into its bank.

A key is never inserted where one of its candidates holds it, so at most one
candidate hits, and the centre ors the IDs of the hits instead of choosing the
first. The expiry unit registers its insert into the macro's enables and
reports the first matching and the first empty field apart. Each bank's key
has a copy for each half of the ways, and the expiry field a copy for the row
write. The BIST data of a macro is driven by one flip-flop per 32 pins.

Result
------

. The layout tool's lines are in ``tools/logs/slice-raw-capture.txt``.

.. list-table:: Placed slice (slow corner)
   :header-rows: 1

   * - Figure
     - Central compare
     - Corrected row register
     - Raw row capture
   * - setup WNS, func
     - -117.9 ps
     - -57.6 ps
     - -27.3 ps
   * - setup WNS, bist
     - -156.8 ps
     - -57.6 ps
     - -27.3 ps
   * - setup TNS, func
     - -86 ns
     - -4.9 ns
     - -0.71 ns
   * - hold WNS, ideal clock
     - 24.4 ps
     - 2.4 ps
     - -5.7 ps
   * - trial global route overflow
     - 32,741
     - 0
     - 0
   * - global route wire length
     - 1,828,054 um
     - 1,260,058 um
     - 1,178,498 um
   * - synthesized cells, registers
     - 54,456, 9,850
     - 69,668, 13,656
     - 67,838, 12,704
   * - synthesized cell area without macros
     - 7,727 um2
     - 9,574 um2
     - 9,478 um2
   * - cells outside the macros after placement
     - 66.9%
     - 80.5%
     - 79.1% (11,477 um2)
   * - flops a scan chain, at most 400
     - 308
     - 427
     - 397

The worst paths are the issue stage's address registers fed from the FIFO
heads (-27.3 ps), the syndrome trees into the unit's stage 13 registers
(-24.5 ps) and the result ID (-19.9 ps). Every floorplan check passes.

What remains
------------

The margin is thin. Small changes of the logic gave placements between
-27 ps and -115 ps on the same design, since setup repair takes fewer steps
once a path seems out of reach. Comment changes leave the netlist and the
result as they are.

The cells fill 79% of the room between the macros, against the 66% to 68%
that the outline was sized for. The clock tree no longer meets its insertion
target: on 12,704 sinks it reaches the registers at 437.7 ps against 400 ps,
and the clock tree stage stops there, so hold, routing and the growth after
placement were not measured.

In the whole-index bench the full-rate series stream of the forwarding run
now conflicts, because of the two-cycle wait, and the register run counts one
more conflict, for a lookup five cycles behind its series definition. The
other runs pass. The per-macro register that would make the wait unnecessary
costs 1,024 flip-flops, which the 32 scan chains do not have. Equivalence of
the netlist was not checked.
