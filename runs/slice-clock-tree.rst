Slice: first clock tree
=======================

Cause
-----

The clock tree script was tried once on the placed slice, to see whether it
runs and what it costs before routing is attempted. The SRAM clock pins are
taken off the clock while the tree is built and then hung on the leaf that
clocks their wrapper's read register gate, so the builder does not give the
twenty macros a tree of their own.

Result
------

. The layout tool's lines are in ``tools/logs/slice-clock-tree.txt``.

.. list-table:: Slice before and after the clock tree (slow corner for setup, both corners for hold)
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree and repair
   * - setup WNS (func)
     - -117.9 ps
     - -177.4 ps
   * - hold WNS
     - 24.4 ps (ideal clock)
     - -1.5 ps
   * - cell utilization outside the macros
     - 66.9 %
     - 71.5 %
   * - SLVT share
     - 26.0 %
     - 22.5 %
   * - instances
     - 73,068
     - 80,443

What remains
------------

Hold repair took 6,163 buffers, which is most of the 677 um2 of growth. The
SRAM inputs need 50 ps of hold, and the scan inputs sit next to their
neighbours' outputs. The insertion delay of 363 to 385 ps is not yet aimed
at a target shared with the composer, and the bist mode and the fast corner
were not reported after the tree. Routing was not run.
