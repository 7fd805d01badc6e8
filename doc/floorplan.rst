Floorplan
=========

The die holds the key composer as a strip along the west edge, centred on the
spine, and the four index slices as a 2 x 2 array east of it. A horizontal
spine between the two slice rows holds the top's own logic, with the crossbar
at its west end, the allocator and the register block in the middle, and the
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
macro area is that of the macros' LEF outlines. The room for cells is the
core area less the macro area, and it is the denominator of the utilization
limit. The whole sign-off runs on the layouts of c95c3f4 read the same die and
core areas: 44,218 and 43,308 um2 for the slice (fee4acc), 19,723 and
18,825 um2 for the composer (0a0a0a9). Their excerpts are
runs/signoff/sidx_slice-whole.txt and
runs/signoff/sidx_composer-whole.txt.

Sizing
------

The outlines are set from the synthesized cell area as intervals, after
"Floorplanning Before the IP Exists" (sections on interval floorplans and on
growth slack). A partition's cell area is not one number early on. It grows
from the synthesized netlist by the scan swap, the taps and the repair of
placement, clock tree and routing, and it moves whenever the RTL does. The
outline is therefore chosen for an interval of cell area. The room for cells
is set so that the lower end of the interval meets the 66% utilization limit
at placement, and the upper end stays routable. The upper end is taken at
80%, which is an assumption and not a measured limit.

.. list-table:: Standard-cell area at two lanes
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Synthesized cell area outside the macros
     - Routed cell area (f383a15)
     - Share of the room for cells, routed
     - Growth
   * - slice
     - 56,805
     - 8,071 um2
     - 10,490 um2
     - 71.8%
     - 1.30
   * - composer
     - 47,296
     - 7,459 um2
     - 9,521 um2
     - 72.1%
     - 1.28
   * - top
     - 28,752
     - 5,390 um2
     - 7,491.5 um2
     -
     - 1.39

The synthesized figures are those of the trial synthesis at two lanes
(runs/lane-count.rst), whose cell area includes the macros. The area outside
the macros is that cell area less the macros' areas in the kit's Liberty views
(687.971 um2 for ``fakeram_256x64``, 1,375.941 um2 for ``fakeram_256x128`` and
1,517.411 um2 for ``fakeram7_64x256``). The whole runs on the layouts of
c95c3f4 synthesized the present RTL to 56,795 cells for the slice and 47,506
for the composer, and record no area for it. The routed cell area is the
sign-off figure ``cell_area_um2`` of
each whole run on the layouts of f383a15 (the composer's on a97eb8c, the
top's on 28cc900), which counts standard cells without macros, taps, fill and
decap cells. The top's figure counts only the cells placed at the top level.
The share and the growth are computed from these figures. The top has no
share, because its room for cells is the area left between the partitions and
is not given as one figure. The floorplan check counts taps among the cells,
so its share of a layout is somewhat higher. On the routed layouts of c95c3f4
it reads 73.3% for the slice and 73.2% for the composer (Checks). No placed
utilization at two lanes is kept in
a run record.

The composer was sized from these figures. At four lanes it placed at 66.9% of
a room of 16,036 um2 (the floorplan check's share, taps included) with 9,001
um2 of synthesized cells outside its macros, a growth of 1.19 from synthesis
to placement (runs/top-spine.rst, runs/lane-count.rst). At two lanes the same
growth gives about 8,900 um2 placed from 7,459 um2, so its room for cells is
set for 67% at placement, 13,207 um2. At the same height of 363.42 um that
makes it 54.27 um wide (ce39800).

The slice keeps the outline that its macros set. Its first RTL overflowed in
a trial global route at 66% (runs/slice-congestion.rst). Since its compare and
row writes moved beside each macro (runs/slice-macro-units.rst) its trial
global route has had no overflow.

The die of the top is a longest path through the floorplan in each direction,
monotone in every partition's width and height, so its range follows from the
two ends of the partitions' intervals. The width is the sum of the composer,
the two slice columns, the channels and the strips, rounded up to the site
grid. The height is the two slice rows, the strips and the spine. The spine is
as tall as an aspect ratio of 1.145 lets it be (1.15 is the limit), since it
is the only place where the top's wires run horizontally. The composer's width
therefore buys spine, since each micron of it gives 1.145 um of spine, and the
composer is only as tall as its two macro stacks and its room for cells make
it (runs/top-spine.rst).

At two lanes the spine is 43.47 um and the die 459.65 x 526.23 um. The
number of top nets that span each vertical cut of the die
(``flow/cut_count.tcl``) was used to judge the spine, and its two-lane figures
are not kept in a run record. The routed two-lane tops of 2315f91, c87571f and
f383a15 have no global-route overflow and no router violations
(runs/runs.csv).

Slice
-----

Inside a slice the four expiry macros stand nearest the spine and the sixteen
strike macros in two rows of eight above them. Each strike way has a vertical
channel of its own, 8.6 um wide, between a pair of macros whose pin edges face
it. The left macro of the pair is mirrored (MY) and the right one is upright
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
   * - core margin
     - 1.08 um
     - rows
   * - bottom band
     - 3.24 um
     - port registers along the pins, the request registers in a placement region
   * - expiry row
     - 46.8 um
     - ``u_expiry0`` to ``u_expiry3``, R0, pins on channels 0 to 3
   * - gap
     - 0.54 um
     - two rows, since the expiry macro's top pin lies at its edge
   * - lower strike row
     - 84 um
     - banks 0 (MY) and 1 (R0) of every way
   * - middle band
     - 14.04 um
     - logic, with horizontal layers across the channels
   * - upper strike row
     - 84 um
     - banks 2 (MY) and 3 (R0) of every way
   * - top margin
     - 1.08 um, and the rounding of the core to whole rows
     - rows

The core width is ``3 * (2 * 16.72 + 8.6) + 16.72 + 8.6 + 33.25 + 0.5`` um,
the last term being the halo beside the fourth expiry macro, rounded up to the
site grid.

The request registers (``u_fifo.incoming``) are held in a placement region in
the bottom band under the request pins, from 10% to 62% of the width. The
request budget leaves them about 250 ps, and the placer had drawn them 250 um
up towards their loads (runs/two-lanes.rst).

The middle band was set from the congestion of trial global routes on the
placed slice. Without it, and with 5.4 um at the bottom, the ports' logic and
the compare logic of the first RTL crowded the bottom band and the channels
(110,823 tracks of overflow). A middle band gave the compare logic room and
its wires horizontal layers across the channels. The band heights trade
against each other, since the top's aspect ratio bounds the slice's height
(runs/slice-congestion.rst). The compare logic has since moved beside the
macros, and the band keeps its height.

Composer
--------

The composer's eight root macros stand against the west edge, banks 0 and 1
in a stack of four above the middle and banks 2 and 3 below it, each bank's
two ways together. They are mirrored (MY) so that their pin edges face the
logic column along the east side. One row separates stacked macros, so that
the router can reach the pin at a macro's lower corner. The two stacks take
338 um of the height, so the middle between them is 23.6 um high and the
logic column beside the stacks 34.9 um wide. The middle and the column hold
the issue and the key logic in front of the key pins on the east edge.

The beat pins stand on M6 along the west edge behind banks 0 and 1, about
0.3 um apart, and their nets cross the macros to the beat register and the
extraction logic in the column beside those banks. Grouped within 28 um near
the middle, as first placed, the beat nets climbed the logic column past the
foot of the upper stack instead, where 1,575 nets met 1,621 vertical tracks on
M3 and M5, and the detailed route did not close (runs/composer-route.rst).

The composer was first as tall as the die less the two edge strips, 44.82 um
wide, which left the top a spine of 31.3 um, and the top's global route then
overflowed there (runs/top-spine.rst). At four lanes it was made 62.10 um
wide, which gave a spine of 52.38 um. At two lanes it is 54.27 um wide, as
derived under Sizing.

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
crosses the composer from west to east. The top's beat pins are therefore
placed on the west edge level with the composer's own beat pins, and ``clk``
and ``rst_n`` enter from the south into the channel between the composer and
the slices.

Pins
----

The pins are placed by the floorplan script of each level. The pins placed
one by one (the beat pins of the composer and of the top) are on M6 alone.
The others are spread over regions of their edge on the layers named, the
horizontal ones on an east or west edge and the vertical ones on a south
edge.

.. list-table:: Pin sides
   :header-rows: 1

   * - Level
     - Ports
     - Side
     - Layer
   * - slice
     - ``scan_*``, then ``req_*`` (16% to 56% of the width), ``clk`` and ``rst_n``, ``rsp_*``, ``alloc_*`` and ``req_credit`` (60% to 86%), then ``bist_*`` and ``stat_*``, west to east
     - south, facing the spine
     - M5
   * - composer
     - ``beat_valid``, ``beat_msg_*``, ``beat_ready``, ``beat_data``, upwards
     - west, behind the upper macro stack
     - M6
   * - composer
     - ``key_*`` facing the spine, ``clk`` and ``rst_n`` above them, then ``alloc_*``, ``bist_*``, ``stat_*``, ``beat_hold`` and ``beat_retire``, with ``scan_*`` below the keys
     - east
     - M4, M6
   * - top
     - ``beat_*``
     - west, each level with the composer's own beat pin
     - M6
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
     - 0.12 um every 5.4 um in the composer, offset to start just past the macro column's halo (c95c3f4); in the slice every 5.255 um (an eighth of the macro pitch), offset to start beside each strike macro's right edge (a53913f); and 0.12 um every 5.4 um across every SRAM down to its M4 rails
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

The grid over an SRAM macro stops at the macro's halo above it and beside it.
Below the macro it stops at the halo in the composer, and at the macro's edge
in the slice (f383a15). In the slice the core's M5 straps therefore reach the
row under each expiry macro, whose rail they had fed only from the macro's
ends (runs/ir-grid.rst).
Since a53913f the slice's core M5 straps stand every 5.255 um, an eighth of
the macro pitch, offset so that a strap stands beside the right edge of every
strike macro; the rows there had been fed through up to 3.3 um of rail, and
the drop fell from 1.02% to 0.57% (runs/slice-request-decode.rst). The
slice's whole run on fee4acc reads VDD 0.78% and VSS 0.76%.

The composer's first M5 strap stands 0.25 um past the halo of its macro
column (c95c3f4). With the straps offset 0.3 um from the core edge, the first
one past the halo stood 4.6 um into the rows, and the drop reached VDD 1.07%
and VSS 1.03% at a buffer that clocks a root macro from the west end of a row.
The composer's whole run on 0a0a0a9 read VDD 0.51% and VSS 0.51%, and its run on 64ec95f reads VDD 0.72% and VSS 0.57% on the layout of 2071759.

Every output of the slice leaves by its bottom edge, beside the expiry macros.
Before the clock tree is built, each output register that drives its pin
through buffers and inverters alone and stands over 40 um from it moves 35 um
toward the pin, with those of its repeaters that would stand behind it
(flow/cts_sidx_slice.tcl, since 2c10c79; runs/slice-output-registers.rst).

The vias between M6 and M7 use a cut pitch of 0.34 um by 0.08 um, and those
between M8 and M9 one of 0.114 um, because the default arrays break the cut
spacing rules of the kit.

Checks
------

``scripts/check_floorplan.py --level LEVEL build/LEVEL/3_place.def`` holds a
placed level to these rules. It checks utilization against the 66% floor
(cells and taps over the room for cells), plain channels against 10 um, the
top's aspect ratio against 1.15, the SLVT share against 35% of the cells (and
no LVT), pin sides, legal macro orientations with their keep-outs and clear
pin edges, the routing layers (M6 in a partition, M7 at the top, supplies to
M9), the scan chains and the one-gate rule at the SRAM inputs. The last two
are described in BIST and scan. ``make check-LEVEL`` runs it on the placed
DEF in continuous integration, and ``make signoff`` runs it on each level's
routed ``6_final.def``.

.. list-table:: scripts/check_floorplan.py on the routed layouts of c95c3f4 (``6_final.def`` of each level)
   :header-rows: 1

   * - Level
     - Utilization
     - SLVT share
     - Scan chains
   * - slice
     - 73.3%
     - 17.1%
     - 32, of 334 to 362 flip-flops, 11,556 in all
   * - composer
     - 73.2%
     - 19.5%
     - 40, of 318 flip-flops, 12,720 in all
   * - top
     - not checked at the top
     - 5.4%
     - 32, of 58 to 363 flip-flops, 11,306 in all

On the routed top the check reads an aspect ratio of 1.145 (459.65 x
526.23 um) and channels of 9.90 to 9.93 um. Its 32 chains are the top's own,
and the partitions' chains pass through it. The one-gate rule is given in BIST
and scan (section One gate at each macro input).
