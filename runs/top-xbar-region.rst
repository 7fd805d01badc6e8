Top: crossbar register copies and placement repair
==================================================

Cause
-----

The crossbar register is kept once for each slice column (``u_xbar.west``
and ``u_xbar.east``, 448 flip-flops each), and the 4 to 1 port
multiplexers after it drive the ``req_*`` pins of the slices. The placer put
both copies beside the fifo at the west end of the spine (x 87 to 178 um),
while the request pins of slices 1 and 3 lie at x 287 to 416 um. A slice's
request pins carry a setup time of 178 ps in its abstract, so the
multiplexer output and its wire across the spine had some 350 ps::

    127.2 v u_xbar.east[377]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    224.0 v rebuffer8680/Y (HB1xp67_ASAP7_75t_R)
    380.3 ^ _47800_/Y (INVx1_ASAP7_75t_R)
    575.4 ^ rebuffer5820/Y (BUFx3_ASAP7_75t_R)
    588.0 ^ u_slice3/req_srow[57] (sidx_slice)
          -178.2   library setup time
          -108.8   slack (VIOLATED)

The placement's setup repair had stopped at the worst end and left a hold
delay cell and x1 gates on that path. The layout tool's lines are in ``tools/logs/top-xbar-region.txt``.

Fix
---

Setup repair after placement now takes the repair settings of the layout
hooks, as it does after the clock tree and routing, so it goes on past an
end that it cannot meet. On the same placement the repair left one end
missed out of 346 (-18.3 ps before detailed placement), and the east copy
meets the request pins of slices 1 and 3 with 31.4 ps to spare. The copies
stay where the placer puts them.

Placement regions for the copies were tried and are not kept. Each copy
went into a band of ten rows along the middle of the spine, the west copy
under the request pins of slices 0 and 2, the east copy from the channel
west of slices 1 and 3 to their last request pin. The pins were found by
query on the partition instances, and the flip-flops joined their region at
the start of placement, because the scan swap makes every flop anew. The
placer keeps every other cell out of an inclusive or a suggested region
alike (the top level's utilization went from 29.9% to 40.7% with bands of
the full spine height),
and the bands pushed the reorder buffer out of the east end of the spine
into the edge strip and the channel between the columns. An east band under
the pins alone moved the miss to the wire from the fifo (-100.4 ps into the
copy, 86.7 ps to spare out of it).

.. list-table:: Placed top, slow corner, partitions as abstracts, setup WNS (functional and BIST mode alike)
   :header-rows: 1

   * - Placement seed
     - Before
     - Repair within reach
     - Repair within reach and regions
   * - 1
     - -108.8 ps
     - -12.0 ps
     - -37.6 ps
   * - 2
     - -39.6 ps
     - 8.1 ps
     - -93.3 ps
   * - 3
     - -23.9 ps
     - 8.9 ps
     - 5.7 ps

.. list-table:: Placed top, seed 1
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, functional and BIST mode
     - -108.8 ps
     - -12.0 ps
   * - setup TNS
     - -8.72 ns
     - -0.01 ns
   * - hold WNS
     - -5.2 ps
     - -5.2 ps
   * - trial global route, gcell edges short of tracks
     - 142
     - 4
   * - design area
     - 208,521 um2
     - 208,591 um2

With regions the trial global route was short on 2,998, 480 and 2,816 gcell
edges at seeds 1 to 3, and without them on 4, 696 and 1,007. The worst end
left at seed 1 is a landed result of the reorder buffer into an entry
(``u_rob.landed_tag[31]``, -12.0 ps), and the hold miss is at the composer's
``beat_msg_type`` pins, as before.

What remains
------------

The seed moves the result by up to 100 ps before the change and 20 ps
after it, so a single run says little. The repair rebuilt 653 cones of
logic, which can lengthen the equivalence proof of the placed netlist. The
place stage's stamp does not list the layout hooks, so a change of the
repair settings does not rerun placement. The abstracts were those of the
partitions' placements, so timing at their pins is an estimate. The
floorplan check, equivalence, the clock tree and routing were not run.
