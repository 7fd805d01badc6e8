Lane count
==========

The requirements plan four lookup lanes and accept two to four after trial
synthesis, with half as many lookup ports per slice, and the lane count is to
be the one whose design comes nearest to 280,000 cells. The count at four
lanes had been taken alone, and its total of 383,004 lies 37% over the plan,
so the two smaller counts were synthesized too.

Each level was synthesized with only ``LANES`` in ``rtl/sidx_pkg.sv`` changed
from the RTL of a4fe3fd (``make synth-LEVEL``, in one run each on
2026-12-23). Cells are those of the synthesized netlist, SRAM macros
included, before scan, taps and repair. A slice has ``PORTS`` =
(``LANES`` + 1) / 2 lookup ports, so three lanes keep the slice of four.

.. list-table:: Synthesized cells by lane count
   :header-rows: 1

   * - ``LANES``
     - top
     - composer
     - slice (x 4)
     - total
     - from 280,000
   * - 2
     - 28,752
     - 47,296
     - 56,805
     - 303,268
     - +23,268 (+8.3%)
   * - 3
     - 39,622
     - 52,526
     - 70,042
     - 372,316
     - +92,316 (+33.0%)
   * - 4
     - 44,749
     - 58,087
     - 70,042
     - 383,004
     - +103,004 (+36.8%)

Two lanes come nearest, so ``LANES`` is 2 from this change on, and each
slice has one lookup port. This is the reason for the RTL change after the
freeze declared at 004253e. The beat interface and the four result lanes
stay as they are, and the composer takes a beat of four messages over two
cycles. Synthesized cell area (macros included) is 36,156 um2 per slice,
12,963 um2 for the composer and 5,390 um2 for the top at two lanes, against
37,745, 14,505 and 7,474 um2 at four.
