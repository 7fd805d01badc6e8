Top spine: a wider, shorter composer, and the top routed
=======================================================

This run decided the floorplan of the top and took it to GDS for the first
time. Figures are at the slow corner (SS) unless named otherwise. Layout
figures come from the flow's own reports; sign-off figures from the whole
runs named. The slice's layout is that of fae1837 throughout.

Cause
-----

The top's global route after its tree overflowed on b39defb: 369 gcells, all
with horizontal overflow and all in the spine, 672 gcell edges short of
tracks (runs/second-pass.rst). Over a partition the top may route only on
M7, which is vertical, so every horizontal wire of the top runs in the spine,
the edge strips or the channels. The spine was 31.3 um tall, the composer's
height less the two slice rows, and held the top's cells along its whole
length at a density of 0.72.

A count on the top of b39defb (a scratch script over the database, not kept)
took each signal net's terminals and counted the nets that span each
vertical cut through the die, every 10 um. Between x = 60 and 440 um,
1,100 to 1,500 nets cross each cut (2,265 at the channel between the slice
columns, where the clock feed and the partitions' vertical nets add to it).
Almost all of them cross in the spine. There, a gcell of 0.57 um had
capacity for 14 to 23 horizontal wires and was asked for 19 to 28, so about
1,100 tracks met some 1,300 nets: the spine was short by a quarter, and no
density or pin order could make that good.

Fix
---

The spine can only grow if the die grows taller, and the aspect ratio limit
of 1.15 ties the height to the width. The width is the composer, the two
slice columns, two channels and the edge strips, so a wider composer buys
spine: 1.145 um of it for every micron of composer width. The composer had
stood the full height of the die, 44.82 um wide; it now stands 62.10 um wide
and 363.42 um tall, centred on the spine that its key pins face, with its
macro stacks and pins arranged as before (60a6116). Its room for cells grew
from 15,760 to 16,036 um2. The top's die height is now set from its width at
an aspect ratio of 1.145, which gives a spine of 52.38 um, and the corners
above and below the composer are top area.

A trial first placed the top on an abstract written from the reshaped
composer's placement: its trial global route, which had read 136 of
overflow before, closed in seven extra rounds with no overflow, the
tightest gcell at 118% of what detailed routing fills and 0.8% of the die
above 100%. The composer and then the top were then laid out in full.

One flaw of the flow came out on the way. The top's placement stage did not
run again when the composer's views changed, because its stamp read only the
floorplan's DEF, and the new abstract moved no pin. The placement, tree and
route stamps of the top now include the partitions' timing views (596952a).

Results
-------

.. list-table:: Composer, before (004253e) and after (60a6116)
   :header-rows: 1

   * - Figure
     - 004253e
     - 60a6116
   * - outline
     - 44.82 x 503.28 um
     - 62.10 x 363.42 um
   * - utilization at placement / routed
     - 69.2% / not recorded
     - 66.9% / 71.7%
   * - placement setup WNS, func / bist
     - +5.2 / +0.4 ps
     - +17.9 / -8.5 ps
   * - setup WNS after the tree
     - -69.1 ps
     - -46.8 ps (tree 417.5 ps, FF 226.1 ps)
   * - routed setup WNS (flow report)
     - -91.7 ps
     - -43.4 ps, 0 router violations
   * - whole sign-off setup WNS
     - -84.7 ps, 354 endpoints
     - -32.0 ps, 3 endpoints
   * - slew, port skew, IR drop
     - 16 pins over; 43.5 ps; VSS 1.10%
     - none over; 19.3 ps; 0.93%
   * - power
     - 65.3 mW
     - 60.7 mW

The composer's worst sign-off path now runs from the input ``bist_clear``
through six gates into the register ``ready``, whose clock stands 66 ps
ahead of the port registers' mean arrival that the input budget counts from.

.. list-table:: Top, before (b39defb) and after (596952a)
   :header-rows: 1

   * - Figure
     - b39defb
     - 596952a
   * - die, spine
     - 450.20 x 514.08 um, 31.3 um
     - 467.48 x 535.14 um, 52.38 um
   * - placement setup WNS, func
     - -5.0 ps (CI on placed views)
     - +16.5 ps (routed views)
   * - setup WNS / TNS after the tree
     - -82.8 ps / -31,623 ps
     - -74.8 ps / -7,630 ps
   * - hold WNS after the tree, SS / FF
     - +9.5 / +5.1 ps
     - +12.0 / +10.0 ps
   * - global route
     - 369 gcells over, 672 edges short
     - no overflow
   * - detailed route
     - not run
     - 0 violations
   * - routed setup WNS (flow report)
     -
     - -93.4 ps, 1,459 endpoints
   * - routed cells (check_floorplan)
     -
     - 64,638, 14.7% SLVT

The top's worst routed path runs from the composer's ``key_valid[0]`` pin,
558.9 ps after its clock pin in the composer's view, through six gates into
a crossbar entry register, and it carries two hold buffers (HB4 and HB1,
170.9 ps at SS) that hold repair placed for the fast corner.

Flat timing and clocks
----------------------

``make flat-timing clock-report`` on the final layouts of all three levels,
with the top's extracted parasitics on the files of 0e6acfe (runs/flat/timing-0e6acfe.txt and
runs/flat/clock_report-0e6acfe.txt).

The first flat run on them read hold -192.5 ps in bist and shift at SS,
from slice 1 into the reorder buffer, as the run on b39defb had read -184.2
ps. Its paths showed bare pin loads in those scenes (1.6 fF on a feed
repeater that drives 11.5 fF in func). The flat script read the parasitics
before it defined its scenes, and OpenSTA gave them to the first scene
alone. The scenes now come first (0e6acfe), and the script stops unless a
sample of fifty nets of each level carries the same wire capacitance in
every scene. Run in the old order, that check stopped with ``fifty nets of
sidx_top carry 0.00 fF of wire in scene bist_SS and 417.30 fF in func_SS``.
The -184.2 ps of the earlier record was this fault, not missing feed wires.

.. list-table:: Flat timing, worst slack by scene (ps)
   :header-rows: 1

   * - Scene
     - setup
     - hold
   * - func SS
     - -111.0
     - +5.1
   * - bist SS
     - -124.7
     - +5.1
   * - shift SS
     - -94.4
     - +5.1
   * - func and bist FF
     - +116.2
     - +0.8
   * - shift FF
     - +296.7
     - +0.8

The worst func and bist paths are the composer's ``key_valid`` into the
crossbar, as at the top alone, 18 to 31 ps worse flat. The worst shift
path is ``rst_n`` into slice 1's reset synchronizer, 744.9 ps through ten
small buffers against its bound of 677.9 ps: the top's own timing sees the
partition's ``rst_n`` pin as a pin without a check, so repair never worked
on that net. The levels' mean clock arrivals lie within 43.4 ps at SS (62.2
ps on b39defb) and 21.3 ps at FF; the top's registers are the latest, at
778.5 ps, and slice 1 the earliest, at 735.1 ps.

Hold repair at the top
----------------------

Of the 1,405 endpoints that missed setup on the routed top, 1,026 had their
worst path through a hold buffer, and 849 hold buffers stood on those paths,
44 of them from the tree's stage and the rest from the route's. The worst
path's two (HB4 and HB1) were placed by the hold repair on global routes,
which found 262 endpoints short by up to 28.4 ps and put 5,662 hold buffers
in; once routed and extracted, that endpoint held with 120.5 ps to spare at
FF. The repair on extracted routes then put 2,380 more on 12 endpoints to
reach its 10 ps margin. The slice, by the same count, has hold buffers on
only 56 of its 1,660 failing endpoints, and the composer on 1 of 21.

Two trials from the same tree (a scratch worktree, not kept) tried to spend
less of the top's setup on hold:

.. list-table:: Trials of the top's hold repair
   :header-rows: 1

   * - Trial
     - Routed setup before the final repair
     - After it
     - Hold
   * - as kept: hold repaired on global routes (5 ps) and on extracted routes (10 ps)
     - -97.4 ps, total -24,482 ps
     - -93.4 ps, 1,459 endpoints
     - +7.0 ps
   * - no hold repair on global routes
     - -87.4 ps, total -10,795 ps
     - rounds undone (one put 3,870 hold buffers on 131 endpoints and lost total slack); -87.4 ps, 631 endpoints
     - -1.5 ps
   * - that, a 4 ps margin on extracted routes, and a 457.9 ps bound from ``rst_n`` to the partitions' pins
     - -138.3 ps
     - rounds undone; -138.8 ps, 953 endpoints
     - +9.6 ps

The second trial left hold unmet, and the third changed the placement, which
moved the top's register tree 12.8 ps later (821.2 against 808.4 ps at SS)
and with it the beat ports' budgets, so that the beat inputs into the
composer missed by 88 ps after the tree. Neither was kept. Hold repair that
spends less setup, and the bound on ``rst_n`` (which the trial showed repair
then buffers with BUFx12f, 583.2 ps to slice 1's pin), stay open.

Composer budget trial
---------------------

The composer's whole run missed setup only from ``bist_clear`` into its
register ``ready`` (-32.0 ps). On the routed top that path, a register and an
inverter into the composer's pin, met with 197.5 ps to spare, and the top's
paths into the composer's other control inputs with 58.9 ps
(``beat_hold``) to 257.2 ps (``bist_start``). A trial (scratch worktree, not
kept) gave ``bist_start`` and ``bist_clear`` 300 ps in place of 428 ps and laid
the composer out again: after the tree it read -48.8 ps (against -46.8 ps),
and routed -53.7 ps in the flow's report (against -43.4 ps), now from
``beat_hold`` into ``ready`` and on key outputs. The layout of 60a6116 and its
whole run therefore stand; moving budget between the top and the composer,
where the top has room, stays open.

Final netlists
--------------

On the routed layouts (slice of fae1837, composer of 60a6116, top of
596952a):

* ``make equiv-LEVEL STAGE_LEVEL=route``: every level's routed netlist is
  equivalent to its synthesized netlist, and that to its RTL (both proofs
  EQUIVALENT at every level, scan held off).
* ``make scan-sim-LEVEL SIM_STAGE=6_final``: the slice's 32 chains (376 to
  399 flops), the composer's 40 (340 to 373) and all 200 chains of the top
  with its partitions' netlists (59 to 399 flops, 78,195 in all) shift a
  pattern through and read it back at the far end.
* ``make xreset-LEVEL SIM_STAGE=6_final``: no control output is unknown after
  reset at any level (slice 10 control and 5 data outputs, composer 13 and
  16, top 3 and 5).
* ``scripts/check_floorplan.py`` on each 6_final.def: utilization slice
  83.4% and composer 71.7%; SLVT slice 12.9%, composer 17.0%, top 14.7% of
  cells; channels 9.90 and 9.92 um; aspect ratio 1.145; chains as above; every
  check passes.
