Slice: compare and write data beside each macro
===============================================

Cause
-----

The placed slice overflowed its trial global route by 32,741 tracks over 74%
of the die. Most of it lay along the macro pins and in the middle band, where
stage 13 gathered the 128-bit rows of all four ways of both ports into a bank
multiplexer, 4,096 bits in all, and stage 14 built each series row write from
the corrected entries in the middle of the die. The layout tool's lines are in ``tools/logs/slice-macro-units.txt``.

Fix
---

Each strike macro got a unit beside its wrapper (``sidx_slice_way``). The
unit corrects and compares the two entries of the row that its macro returns,
against a copy of the key of the message that reads the bank, and reports
about 40 bits to the centre instead of 128. Its own write data register
drives the wrapper's data input. Each expiry macro got a unit as well
(``sidx_slice_expiry``), which compares the 16 fields, keeps the bypass of its
own inserts, decides the insert and builds the row write. The BIST start is
registered at the pin, and every macro has BIST operation registers of its
own (``sidx_slice_bist``, a copy of the March C- engine).

Result
------

The overflow went, but the timing did not follow. The layout tool's lines are in ``tools/logs/slice-macro-units.txt``.

.. list-table:: Placed slice before and after (slow corner)
   :header-rows: 1

   * - Figure
     - Central compare
     - Compare beside each macro
   * - setup WNS, func and bist
     - -117.9 ps, -156.8 ps
     - -236.4 ps, -236.4 ps
   * - setup TNS, func
     - -86 ns
     - -511 ns
   * - trial global route overflow
     - 32,741
     - 0
   * - die above the detailed routing estimate
     - 74% (up to 305%)
     - 25% (up to 124%)
   * - global route wire length
     - 1,828,054 um
     - 1,157,037 um
   * - synthesized cells, registers
     - 54,456, 9,850
     - 65,177, 12,656
   * - design area
     - 38,402 um2
     - 39,643 um2

Three structures stood far from the clock. The expiry index went from the
expiry unit through the port and bank multiplexers into bank registers at the
end of stage 13. The correction and compare in each strike unit took 740 ps.
The row write was still loaded in the decision cycle, so the empty entries
went from the units to the centre and the chosen way, replacement and kept
entry back again. With paths that far out, setup repair stopped early and
left most other paths unrepaired. Only the placement was run.
