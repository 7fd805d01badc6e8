Slice: series row write one cycle later, from a registered command
==================================================================

Cause
-----

With the compare beside each macro (runs/slice-macro-units.rst), the placed
slice missed the clock by 236 ps. The row write of a series definition was
built in its decision cycle across the die and back, the expiry index reached
the strike banks at the end of stage 13, and the decision of a waiting
write-back fed the enable of the write data register.

Fix
---

The decision of a series definition is registered at issue + 4 as a write
command (target way, row, the entries to replace and their codewords), and the
write data register beside the macro loads it at issue + 5, so the macro
writes at issue + 6. The issue stage reserves the bank at issue + 5, and the
strike bypass keeps an insert for four cycles. The expiry index is compared in
the centre, where it arrives from the expiry unit's registers, and the strike
units report their index, ID and match of the rest of the key. The expiry
compare uses the whole stored field with its parity bit, and the BIST compare
of each 64 bits is registered before the word compare.

The entry kept beside a new one must stay beside the macro from the read to
the write. A register for it in every unit brought the slice to 14,652
flip-flops, so the write data register itself takes the corrected row of
every read while it is free, and a series definition waits one cycle behind
another one into its bank, which would otherwise need the same register. Each
unit also takes the rows for write-backs itself.

Result
------

Timing came within 60 ps, but the slice still held more flip-flops than its
scan chains can carry::

    sidx_slice 3_place func: setup wns -57.6 tns -4860.8, hold wns 2.4
    FAIL scan chains: 32 chains of 419 to 427 flops over 13656 flops; scan_in[0] holds 427 flops; ...

.. list-table:: Placed slice before and after (slow corner)
   :header-rows: 1

   * - Figure
     - Write built in the decision cycle
     - Write from a registered command
   * - setup WNS, func and bist
     - -236.4 ps, -236.4 ps
     - -57.6 ps, -57.6 ps
   * - setup TNS, func
     - -511 ns
     - -4.9 ns
   * - trial global route overflow
     - 0
     - 0
   * - registers
     - 12,656
     - 13,656
   * - flops a scan chain, at most 400
     - 396
     - 427
   * - design area
     - 39,643 um2
     - 40,385 um2

Each strike unit still held the corrected row (128 bits) beside its write data
(128 bits). The 32 chains of a slice carry at most 12,800 flip-flops, so this
version fails the floorplan check. Only the placement was run.
