Slice: halos and cell padding at the first placement
====================================================

Cause
-----

The first slice placement used 1 um halos on every side of the 20 SRAMs and
one site of padding on each side of every cell in global placement. The
halos took some 2,500 um2 of the 12,160 um2 left between the macros, and the
padding grew every cell by two sites, about a third of an average ASAP7 cell.
Global placement then had more cell area than room. The layout tool's lines are in ``tools/logs/slice-halos.txt``.

Fix
---

The macro pins are on M4 at the macro edge, and the router reaches them on M4
from the channel, so the cells next to a pin edge do not block it. The halo
became 0.5 um beside a macro and 0.27 um (one row) above and below it, and the
padding was dropped. Setup repair was added to the placement stage, so that
placed timing shows the logic and the floorplan rather than unrepaired fanout.

.. list-table:: Slice placement before and after (channels 9.5 um, functional mode, slow corner)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - free area seen by global placement
     - 9,598 um2
     - 11,671 um2
   * - minimum feasible density
     - 1.091
     - 0.736
   * - setup WNS
     - -672.7 ps (no setup repair)
     - -129.5 ps
   * - setup TNS
     - -921 ns
     - -116 ns
   * - cell utilization outside the macros
     - 92.6 % of the core with macros
     - 75.9 %

The RTL changed between the two runs as well, so the timing figures show the
effect of setup repair and of the RTL together. Routing was not tried.
