Slice: congestion of the placed slice
=====================================

Cause
-----

The slice holds some 9,700 um2 of cells in 14,500 um2 of room between twenty
macros, and may route only on M2 to M6, with M1 to M4 blocked over the
macros. A trial global route of the first placed slice, with four 9.5 um
channels and a 5.4 um band along the pins, overflowed almost everywhere. The layout tool's lines are in ``tools/logs/slice-congestion.txt``.

Binned by 5 um, the overflow stood in two places: the bottom left, where the
request registers, the slice FIFO and the issue logic crowd the band along
the pins, and the middle of channel 2 at the boundary between the strike
rows, where the 912 ``entry_13`` registers and the entry compare of stage 14
draw on all four ways.

Fix
---

Both hot spots want area that is wide in x and close to the middle, which
the narrow channels do not give. A band between the two strike rows gives the
compare logic room and horizontal layers across the channels, and the band
along the pins was kept for the port logic. The cells were spread with a
global placement density of 0.72, just above the utilization. The band
heights trade against the channel width and against each other, because the
slice must stay at 66% utilization and no taller than about 235 um, or the
top's aspect ratio passes 1.15.

.. list-table:: Trial global routes of the placed slice (same netlist from the third row on)
   :header-rows: 1

   * - Bottom band
     - Middle band
     - Channels
     - Density
     - Utilization
     - Overflow
     - Die over capacity
     - Setup WNS (func)
   * - 5.4 um
     - none
     - 9.5 um
     - 0.80
     - 75.9 %
     - 110,823
     - 84 %
     - -129.5 ps
   * - 16.2 um
     - 5.4 um
     - 8.3 um
     - 0.80
     - 64.3 %
     - 21,035
     - 68 %
     - -168.7 ps
   * - 10.8 um
     - 10.8 um
     - 7.6 um
     - 0.80
     - 67.3 %
     - 33,920
     - 69 %
     - -115.1 ps
   * - 10.8 um
     - 10.8 um
     - 7.6 um
     - 0.72
     - 67.3 %
     - 21,128
     - 75 %
     - -108.2 ps
   * - 5.4 um
     - 16.2 um
     - 7.6 um
     - 0.72
     - 67.3 %
     - 22,354
     - 72 %
     - -106.2 ps
   * - 5.4 um
     - 8.1 um
     - 9.3 um
     - 0.72
     - 66 %
     - 64,791
     - 76 %
     - -162.0 ps
   * - 2.16 um
     - 16.2 um
     - 8.6 um
     - 0.72
     - 65.5 %
     - 31,296
     - 71 %
     - -197.7 ps
   * - 3.24 um
     - 14.04 um
     - 8.6 um
     - 0.72
     - 66.9 %
     - 32,741
     - 74 %
     - -117.9 ps

The last row is the slice as it stands. The rows with 16.2 um of middle band
and 5.4 um along the pins routed best, but they make the slice 240 um tall,
and the top then reaches an aspect ratio of 1.17, or needs 62% utilization.

What remains
------------

The placed slice still overflows by some 33,000 tracks, most of it in the
band along the pins, and detailed routing was not tried. Within the 66%
floor, the 1.15 aspect limit and M6 as the top layer, the floorplan has no
more room to give. The remaining lever is the RTL's wiring, above all the
stage 14 compare that gathers eight entries of both ports in one place, and
the width of the slice FIFO behind the pins. Setup repair ran at every row,
so the timing column compares placements, not logic. The RTL also changed
between the first two rows.
