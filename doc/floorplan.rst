Floorplan
=========

The die holds the key composer as a strip along the west edge, centred on
the spine, and the four index slices as a 2 x 2 array east of it. A horizontal
spine between the two slice rows holds the top's own logic: the crossbar at
its west end, the allocator and the register block in the middle, and the
reorder buffer at its east end beside the result pins. Slices 0 and 1 stand
above the spine, and slices 2 and 3 below it, mirrored about the x axis, so
that every slice's pins face the spine. A strip of top area 5.4 um wide runs
along every die edge for the port buffers, and plain channels of 9.9 um
separate the partitions.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Macro area
     - Room for cells
   * - slice
     - 187.38 x 235.98
     - 185.22 x 233.82
     - 28,696 um2
     - 14,612 um2
   * - composer
     - 54.27 x 363.42
     - 52.11 x 361.26
     - 5,618 um2
     - 13,207 um2
   * - top
     - 459.65 x 526.23
     - 457.49 x 524.07
     - partitions
     - spine, channels, edge strips and the corners beside the composer

The core of a partition is its die less a margin of 1.08 um (four rows). The
room for cells is the core area less the macro area, which is the
denominator of the utilization limit.

Sizing
------

The outlines are set from the synthesized cell area as intervals, after
"Floorplanning Before the IP Exists" (sections on interval floorplans and on
growth slack). A partition's cell area is not one number early on: it grows
from the synthesized netlist by the scan swap, the taps and the repair of
placement, clock tree and routing, and it moves whenever the RTL does. The
outline is therefore chosen for an interval of cell area, with the room for
cells set so that the lower end of the interval meets the 66% utilization
limit at placement, and the upper end stays routable.

.. list-table:: Cell area from synthesis to placement
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Synthesized cell area
     - Placed cell area, taps included
     - Growth
   * - slice
     - 54,456
     - 7,727 um2
     - 9,706 um2
     - 1.26
   * - composer
     - 59,453
     - 8,745 um2
     - 10,629 um2
     - 1.22
   * - top
     - 45,009
     - 7,315 um2
     - 9,443 um2
     - 1.29

The growth from synthesis to placement is 1.22 to 1.29: the
scan flip-flops are 0.073 um2 larger than the plain ones (about 0.07 of the
cell area where a fifth of the cells are flip-flops), the taps and end caps
add about 0.03, and placement repair 0.08 to 0.12. The clock tree, hold
repair at the SRAM inputs (50 ps of hold on every pin) and the routing repair
are expected to add another 0.05 to 0.15 up to the final database.

The room for cells is set so that the placed cell area fills 66% to 68% of
it, so a partition meets the limit at placement and ends near 70% to 77%. At
the figures above the slice stands at 66.9% and the composer at 67.4%. The growth slack of a
partition is the cell area it can still gain before its utilization reaches
80%, taken here as the upper end of the interval: 1,900 um2 (20%) for the
slice and 2,000 um2 (19%) for the composer. Within that slack the outlines,
and so the top, stay as they are. Note that 80% is an assumption, not a
measured limit. The slice's first RTL overflowed in a trial global route at
66% (runs/slice-congestion.rst). Its present RTL decodes and compares beside
each macro (runs/slice-macro-units.rst): it grew to 67,838 synthesized cells
and 79.1% at placement, close to the upper end of the interval, and its trial
global route has no overflow. The composer stands at 67.8% (CI run on
7c20aa4). The middle band described below predates that change, and the
slice's wide compare logic no longer sits in it.

The die of the top is a longest path through the floorplan in each
direction, monotone in every partition's width and height, so its range
follows from the two ends of the partitions' intervals. The width is the sum
of the composer, the two slice columns, the channels and the strips. The
height is the two slice rows, the strips and the spine, and the spine is as
tall as an aspect ratio of 1.145 lets it be (1.15 is the limit), since it is
the only place where the top's wires run horizontally. The composer's width
therefore buys spine: each micron of it gives 1.145 um of spine, and the
composer is only as tall as its two macro stacks and its room for cells make
it (runs/top-spine.rst).

The spine is sized from the number of top nets that span each vertical cut of
the die (``flow/cut_count.tcl``, every 10 um, from the nets' terminals on the
placed top). On the placed four-lane top of a4fe3fd the count peaked at 1,800
nets, about 34.4 nets for each micron of its 52.38 um spine, and that top
routed with no global-route overflow. At two lanes the count on the placed
top of 839cd40 peaks at 1,366 nets (x = 350 um, over the east slice column),
and the composer's width gives a spine of 43.47 um, 31.4 nets a micron. The
die is then 459.65 x 526.23 um.

Slice
-----

Inside a slice the four expiry macros stand nearest the spine and the sixteen
strike macros in two rows of eight above them. Each strike way has a vertical
channel of its own, 8.6 um wide, between a pair of macros whose pin edges face
it: the left macro of the pair is mirrored (MY), the right one is upright
(R0). Banks 0 and 1 of the way form the lower row and banks 2 and 3 the upper
row, so the 4:1 bank selection of each way stays inside its channel. Each
expiry macro stands under the backs of two pairs with its pins on one channel.
Channel 3 has the fourth expiry macro, which reaches 16.5 um past the strike
columns, and the logic column above it runs the full height of the strike
rows.

.. list-table:: Slice, from the spine side upwards
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - bottom band
     - 3.24 um
     - port registers along the pins
   * - expiry row
     - 46.8 um
     - ``u_expiry0`` to ``u_expiry3``, R0, pins on channels 0 to 3
   * - lower strike row
     - 84 um
     - banks 0 (MY) and 1 (R0) of every way
   * - middle band
     - 14.04 um
     - the compare and result logic that draws on all four ways
   * - upper strike row
     - 84 um
     - banks 2 (MY) and 3 (R0) of every way
   * - top margin
     - 1.08 um
     - rows

The width is ``3 * (2 * 16.72 + 8.6) + 16.72 + 8.6 + 33.25 + 0.5`` um, the
last term being the halo beside the fourth expiry macro, rounded up to the
site grid.

The middle band was set from the congestion of trial global routes on the
placed slice. Without it, and with 5.4 um at the bottom, the ports' logic and
the compare logic crowded the bottom band and the channels (110,800 tracks of
overflow). A middle band moves the compare logic between the rows and gives
its wires horizontal layers across the channels. The band heights trade
against each other, since the top's aspect ratio bounds the slice's height
(runs/slice-congestion.rst).

Composer
--------

The composer's eight root macros stand against the west edge, banks 0 and 1
in a stack of four above the middle and banks 2 and 3 below it, each bank's
two ways together. They are mirrored (MY) so that their pin edges face the
logic column along the east side. The middle, 23.6 um high, and the column
beside the stacks hold the issue and the key logic in front of the key pins
on the east edge.

The beat pins stand on M6 along the west edge behind banks 0 and 1, about
0.3 um apart, and their nets cross the macros to the beat register and the
extraction logic in the column beside those banks. Grouped within 28 um near
the middle, as first placed, the beat nets climbed the logic column past the
foot of the upper stack instead, where 1,575 nets met 1,621 vertical tracks on
M3 and M5, and the detailed route did not close (runs/composer-route.rst).

The composer was first as tall as the die less the two edge strips, 44.82 um
wide, which left the top a spine of 31.3 um; the top's global route then
overflowed there (runs/top-spine.rst). At four lanes it was made 62.10 um
wide, which let the top be 1.145 times as tall as wide with a spine of
52.4 um. At two lanes (runs/lane-count.rst) its synthesized cell area fell
from 9,001 to 7,459 um2 outside the macros, and at the growth of 1.19 seen
from synthesis to placement it needs about 8,900 um2 placed. Its room for
cells is therefore set for 67% at placement, 13,207 um2, which at the same
height of 363.42 um makes it 54.27 um wide. It placed at 67.3% and routed at
73.2%. The two macro stacks take 338 um of the height, so the middle between
them is 23.6 um high and the logic column beside the stacks 34.9 um wide.

Top
---

.. list-table:: Top, west to east and south to north
   :header-rows: 1

   * - Part
     - Size
   * - edge strips
     - 5.4 um on every side
   * - composer
     - 54.27 um wide and 363.42 um tall, centred on the spine
   * - channel between the composer and the slices
     - 9.9 um, where ``clk`` and ``rst_n`` rise from the south edge
   * - slice columns
     - 187.38 um each, with a 9.9 um channel between them
   * - slice rows
     - 235.98 um each, with the 43.47 um spine between them

Over a partition the top routes on M7 only, which is vertical, so no top net
crosses the composer from west to east. The beat pins therefore face the
composer's own beat pins on the west edge, and ``clk`` and ``rst_n`` enter from
the south into the channel between the composer and the slices.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Level
     - Ports
     - Side
     - Layer
   * - slice
     - every port, ``req_*`` west of the middle and ``rsp_*``, ``alloc_*`` east of it
     - south, facing the spine
     - M5
   * - composer
     - ``beat_valid``, ``beat_msg_*``, ``beat_ready``, ``beat_data`` upwards
     - west, behind the upper macro stack
     - M6
   * - composer
     - ``key_*`` facing the spine, ``clk`` and ``rst_n`` beside them, ``alloc_*``, ``bist_*``, ``stat_*``, ``beat_hold``, ``beat_retire`` above, ``scan_*`` below
     - east
     - M4, M6
   * - top
     - ``beat_*``
     - west, facing the composer's beat pins
     - M4, M6
   * - top
     - ``res_*``
     - east, at the spine
     - M4, M6
   * - top
     - ``clk``, ``rst_n``
     - south, in the channel between the composer and the slices
     - M5, M7
   * - top
     - ``reg_*``, ``scan_en``, the top's own scan chains
     - south, under the channel between slices 2 and 3
     - M5, M7
   * - top
     - scan chains of the composer and of each slice column
     - south, under the partition they serve
     - M5, M7

Keep-outs
---------

Every macro has a halo of 0.5 um beside it and 0.27 um (one row) above and
below it. The SRAM pins lie on M4 at the macro edge, and the router reaches
them on M4 from the channel, so a wider halo would only take room from the
channels. The partitions at the top have the same halo.

Power grid
----------

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row of the spine, channels and strips
   * - M5
     - 0.12 um every 5.4 um, and the same across every SRAM down to its M4 rails
     - 0.12 um every 5.4 um outside the partitions
   * - M6
     - 0.288 um every 5.4 um, the supply pins
     - 0.288 um every 5.4 um outside the partitions
   * - M7
     -
     - 0.544 um every 10.8 um between the partitions, and over each partition a set of its own on the same pitch with a VSS and a VDD strap either side of its middle, joined to its M6 pins and to M8
   * - M8
     -
     - 1.6 um every 10 um, which carries no top signal
   * - M9
     -
     - 1.6 um every 40 um, under the bumps

The vias between M6 and M7 use a cut pitch of 0.34 um by 0.08 um, and those
between M8 and M9 one of 0.114 um, because the default arrays break the cut
spacing rules of the kit.

Checks
------

``scripts/check_floorplan.py --level LEVEL build/LEVEL/3_place.def`` holds a
placed level to these rules. It checks utilization against the 66% floor,
plain channels against 10 um, the top's aspect ratio against 1.15, the SLVT
share against 35% of the cells (and no LVT), pin sides, legal macro
orientations with their keep-outs and clear pin edges, the routing layers (M6
in a partition, M7 at the top, supplies to M9), the scan chains (every scan
flip-flop on exactly one chain of at most 400, one clock, not ending on a
synchronizer's first stage, from ``scan_in[i]`` to ``scan_out[i]``) and the
one-gate rule at the SRAM inputs. Buffers, delay cells and inverter pairs
count as wire in that rule, and an inverter straight after a flip-flop counts
as the flip-flop's true output, because the ASAP7 scan flip-flops have only
QN.
