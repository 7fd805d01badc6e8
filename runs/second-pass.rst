Second pass: slice stage 14, composer head register, top clock feed
===================================================================

This pass starts from the first full pass (runs/first-full-pass.rst) on a new
machine with an empty build. Each figure names the commit whose files made it.
Placement figures are at the slow corner with ideal clocks, routed figures are
from ``flow/report_timing.tcl`` on the extracted routes, and tree figures are
the flow's own report after the tree's repair.

Slice scrub write-back
----------------------

The bench's scrub and errors runs failed on a corrected strike row read one or
two cycles behind a series definition into another row of the same bank. The
way's write data register was still busy with the definition's row (taken at
the definition's stage 13, corrected a cycle later, loaded a cycle after
that), so the lookup's row was never taken and the scrub unit never held it.
The scrub unit now holds such a row as displaced and reads it again in a free
cycle of its bank, as it does for a row that a definition displaces later.
Both runs pass at every level (b9578e8), and their open rows went.

Slice stage 14 and the issue FIFO
---------------------------------

With the scrub fix, the placed slice read -69.4 ps, from an expiry macro's
result register to ``rsp_id``: the 4-to-1 pick of the expiry report, about
150 ps of buffering for the picked index's 32 compares, and the hit and ID
selection after them. A second trial then read -69.7 ps from the issue
FIFO's read pointer, which loads every bit of both heads, to the strike
address registers. A third read -82.1 ps inside a syndrome tree, where
synthesis had used a full adder as a three-input XOR, whose inverted sum took
216 ps at the slow corner and has no larger size. Three changes followed:

* the expiry macro is picked from a register of its own, and each macro's
  index is compared before the pick (fae1837);
* the issue FIFO keeps four copies of its read pointer, each selecting a
  quarter of the message bits (fae1837);
* neither synthesis nor the layout's repair uses the full adder (a460626,
  15479aa).

.. list-table:: Slice placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - b9578e8
     - fae1837
   * - setup WNS, func and bist
     - -69.4 ps
     - -16.7 ps
   * - setup TNS, func
     - not recorded
     - -199.4 ps
   * - hold WNS, shift
     - not recorded
     - -8.0 ps
   * - cells after synthesis
     - 67,770
     - 70,042

The slice's tree then reached 404.0 ps, past the insertion target of 360 ps
and its tolerance, which stopped the flow. The target was raised to 410 ps for
both partitions (doc/clocking.rst).

Composer head register
----------------------

The composer's routed sign-off (14623dd) failed setup by 66.1 ps on the
enable of the clock gate of the FIFO's head register: the gate's clock pin
stood near the root of the tree, 229 ps ahead of the registers it gates, and
the enable comes from issue. Splitting the register over eight gates left the
path at -64.7 ps after the tree, since the builder still placed each gate two
levels above its registers. The head register now loads through its enable
(834b3ad). The same commit split the beat register over 21 gates, to mend its
port skew, and the composer's global route then ran one gcell edge short of
tracks beside the beat pins, with 41% of the die over 115%. That split was
taken back (004253e), and the route closed with the same warning and no
edge short.

.. list-table:: Composer of 004253e
   :header-rows: 1

   * - Figure
     - Value
   * - placement setup WNS, func / bist
     - +5.2 ps / +0.4 ps
   * - placement hold WNS, shift
     - -0.1 ps
   * - tree alone, then with pad buffers
     - 356.4 ps, 414.0 ps after two pads (FF 226.6 ps)
   * - router violations
     - 0
   * - routed setup WNS / TNS, func
     - -91.7 ps / -14,982 ps
   * - routed hold WNS
     - -1.9 ps

The worst routed paths run from the beat register's one-hot offsets
(``coarse_1``) through the stage 2 extraction into the head register, which
takes the extracted beat straight when the FIFO is empty, and from the pin
``beat_hold`` to ``beat_ready`` (-87.2 ps).

Top clock feed
--------------

The top's tree had balanced its own registers with the partitions' clock
pins, so the partitions' registers were clocked one partition insertion
later (flat clock report on the layouts of b9578e8: top 480.6 ps, partitions
844.3 to 861.5 ps at SS). The top now takes the partitions' clock pins off the
clock while its tree is built, feeds each pin from a split at the clock port
through a chain of repeaters, levels the chains, and delays its own tree by
the partition target (doc/clocking.rst). The first version levelled each
chain against the latest chain after every round, and every chain took a
stage in turn until the pins stood at 810 to 830 ps. The chains are now
levelled once against the latest as built, with repeaters every 100 um
(b39defb).

.. list-table:: Top after the tree, on the routed partitions' views (layouts of fae1837)
   :header-rows: 1

   * - Figure
     - 39883ce (no feed)
     - b39defb
   * - partitions' clock pins, as built
     - on the register tree
     - composer 218.0 ps, slices 265.6 to 389.1 ps
   * - partitions' clock pins, levelled
     -
     - 383.0 to 406.0 ps
   * - top's registers, mean, SS / FF
     - 494.6 ps / not recorded
     - 819.6 ps / 460.5 ps (tree 545.3 ps and nine pad stages)
   * - setup WNS, func, SS
     - -436.7 ps
     - -82.8 ps (TNS -31,623 ps)
   * - hold WNS, SS / FF
     - 14.1 ps
     - +9.5 ps / +5.1 ps

The global route of that top still overflows: 369 gcells, all of them with
horizontal overflow and all in the spine (y 230 to 280 um), 244 of them at
x 275 to 300 um and 71 at x 100 to 150 um, 672 gcell edges short of tracks.
Those are the ends of the spine where the slices' ``req_*`` pins begin (16% to
56% of each slice's spine edge). The layout picture (runs/sidx_top-cts.png)
shows the spine filled with the top's cells along its whole length, while
the channels hold few. A trial global route on the placed top read an
overflow of 136 at the flow's density of 0.72; at 0.55 it read 516 and at
0.85 it read 968, so the density is kept. The fix is room in the spine for
horizontal wires, or slice pins spread along more of the spine edge; neither
has been tried. The top is not routed.

Gate-level runs
---------------

Every gate-level run of the composer had failed at the first beat while the
RTL passed. Two bench faults caused it: the design's inputs came straight from
interface members, and Verilator 5.046 evaluated logic that reads only input
pins (the stage 1 offset decode) once at time zero in the netlist; and the
fault table's memory names missed the flattened netlist's names
(``u_u_root_b0_w0.u_ram``), so nothing was planted. With both mended (922f55d)
the composer and the slice pass all 96 gate-level runs each, on the
synthesized and a final netlist.

Slice route
-----------

The slice of fae1837 was routed with 0 router violations. Its routed setup
WNS is -111.0 ps (TNS -48,525 ps) in func at SS, and hold -4.2 ps, against
-61.7 ps after the tree. Routing costs the slice about 50 ps beyond the
estimate, as it did the composer.
