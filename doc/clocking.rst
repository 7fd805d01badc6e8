Clocking
========

Each partition builds its own tree for ``clk`` from its clock pin to one
insertion target. The top builds a tree for its own registers and feeds every
partition's clock pin through a repeater chain of its own, early by that
partition's insertion, so that the registers of every level are clocked at
about the same time. A hop from a register in one level to a register in
another is then timed as a plain path of one cycle.

Insertion target
----------------

The insertion of a level is the mean arrival of ``clk`` at its registers,
measured from its clock pin at the slow corner in the func mode, with the pin
driven by the constraints' driving cell (``BUFx4_ASAP7_75t_R``). The clock
tree step reads it with the sign-off helper ``mean_clock_arrival`` once the
tree is built and its wires are estimated. The target is the same for the
composer and the slice.

.. list-table:: Insertion target of the partitions (flow/cts.tcl)
   :header-rows: 1

   * - Figure
     - Value
   * - target at the slow corner
     - 410 ps
   * - tolerance
     - 15 ps either way
   * - pad buffer
     - ``BUFx8_ASAP7_75t_R``

A partition whose tree ends later than 425 ps stops the flow, and the target
is then raised for both partitions together. A tree that ends before 395 ps
is brought up by pad buffers between the clock pin and the root of the tree,
one at a time, until the insertion is within the tolerance. The flow stops if
a pad adds less than 1 ps. Pad buffers scale with the tree between the
corners, which a delay cell would not.

The target was first 360 ps, taken from the trees that the builder made
without help at its skew bound (runs/composer-clock-tree.rst). The slice's
tree of fae1837 reached 404.0 ps, past that target and its tolerance, and the
target was raised to 410 ps for both partitions (runs/second-pass.rst). The
composer of 004253e then came to 414.0 ps from a tree of 356.4 ps and two pad
buffers (runs/runs.csv).

Feed of the partitions
----------------------

The top does not build its own tree to the target. Its clock tree step
(flow/cts_sidx_top.tcl) takes each partition's insertion from the file that
the partition's routed timing view was written with (``LEVEL_insertion.txt``,
the mean arrival at the slow corner on the extracted routes). A partition
that has only a placed view counts at the 410 ps target. The partitions'
clock pins are taken off the clock while the top's register tree is built.

After the tree, a split buffer (``BUFx12f_ASAP7_75t_R``) beside the clock port
drives the top's register tree and one chain of ``BUFx12f_ASAP7_75t_R``
repeaters for each partition. A chain runs up the clock channel and then
across to its partition's pin, with a repeater every 100 um. A partition's
registers are taken to be clocked at the arrival at its clock pin plus its
insertion. A chain whose partition stands more than 15 ps before the latest,
as first built, gets ``BUFx4_ASAP7_75t_R`` stages at its head until it is
within 15 ps, in at most 20 rounds.

The top's register tree then waits behind ``BUFx4_ASAP7_75t_R`` pad stages
between the split and its loads, until the mean arrival at the top's registers
is within 15 ps below the mean of the five partitions' register times. The
flow stops when a stage adds less than 1 ps or more than 40 stages would be
needed.

The feed is levelled on estimated wires at the top and on each partition's
routed insertion, so the routed top differs by the wires that the estimate
did not see. Flat timing across the levels checks what the timing views hide.

Tree
----

The tree is built from ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in RVT, with a
``BUFx12f`` root. Its wires are estimated on M5 while it is built, and clock
nets route on M4 to M6 in a partition and on M4 to M7 at the top. The builder
is bounded to 45 ps of skew, because it spends skew on setup otherwise. At a
bound of 30 ps it built the slice's tree 109 ps and the composer's 33 ps
deeper, and the composer's registers spread as far as at 45 ps
(runs/composer-clock-tree.rst).

Clock gates (``ICGx1_ASAP7_75t_R``, with ``scan_en`` as their test enable) are
leaves of the tree, and the registers behind them are balanced with the rest.
The clock pin of a gate that serves a wide register is therefore reached
early, and a path into the gate's enable loses that time. For this reason the
composer's FIFO head register loads through its enable and not behind a gate,
whose clock pin had stood 229 ps ahead of the registers it gated
(runs/second-pass.rst).

SRAM clocks
-----------

The SRAM clock pins are also taken off the clock while the tree is built, so
that the builder does not give the macros a tree of their own. Each macro is
then clocked by a ``BUFx8_ASAP7_75t_R`` of its own, placed at the leaf buffer
nearest its clock pin and driven from that leaf buffer's input net. Only
leaves with buffers alone between them and the clock port are taken, because a
leaf behind a clock gate would clock the macro only while that gate is open.
Wired straight onto a leaf, a macro's pin and its wire had made every register
on that leaf up to 50 ps late (runs/composer-clock-tree.rst).

In the slice the buffer is driven from one level higher, from the input of
the leaf buffer's own driver (flow/cts_sidx_slice.tcl), so the slice's macros
are clocked about one buffer stage ahead of their registers. That covers most
of the 50 ps of hold at each SRAM input, which the slice's channels have no
room to pad, and the read from each macro gains the same time.

Scan enable and BIST mode
-------------------------

``scan_en`` and ``bist_mode`` are held constant by case analysis in every mode,
so they are not built as clocks, and the timer gives their buffer trees no
slew. Sign-off holds those nets to the 320 ps slew limit as if they switched.
Placement therefore repairs slew and capacitance with the two pins freed,
which builds the ``scan_en`` tree, and the later stages also time a scene
``free_SS`` at the slow corner with the pins free (runs/port-minimum.rst).
Neither the libraries nor the constraints limit fanout.

Repair after the tree
---------------------

Setup and hold are repaired in the func, bist and shift modes at the slow and
the fast corner at once, each mode and corner a scene of its own, so that a
repair in one mode sees what it costs the others. A hold repair in the shift
mode alone, with its 5 ns clock, had put delay cells on functional paths that
only the other modes time (runs/composer-clock-tree.rst).

Hold is repaired to a margin of 10 ps after the tree, 5 ps on the global
routes and 10 ps on the extracted routes. The logic gate in front of each SRAM
input is kept from repair from the tree on, because repair on the routes had
rebuilt one such gate into two levels of logic. The SRAM inputs need 50 ps of
hold, which buffers and delay cells give on the path from the BIST
multiplexer.

Results
-------

The routed insertions that the first two-lane views were written with were
405.4 ps for the composer and 388.7 ps for the slice (runs/two-lanes.rst).
The table gives the clock as routed on the two-lane layouts of f383a15, read
flat across the levels (``make flat-timing clock-report`` on f383a15). Each
figure is the mean arrival at a level's registers from the top's ``clk`` pin.

.. list-table:: Mean clock arrival at the registers, func mode, layouts of f383a15 (runs/flat/timing-f383a15.txt)
   :header-rows: 1

   * - Level
     - Slow corner
     - Fast corner
   * - top
     - 778.2 ps
     - 428.4 ps
   * - composer
     - 761.6 ps
     - 424.0 ps
   * - slice 0
     - 766.0 ps
     - 439.2 ps
   * - slice 1
     - 731.3 ps
     - 428.4 ps
   * - slice 2
     - 749.6 ps
     - 427.2 ps
   * - slice 3
     - 752.1 ps
     - 437.3 ps
   * - all registers
     - 756.4 ps
     - 430.6 ps
   * - skew between the levels' means
     - 46.9 ps
     - 15.2 ps

At the slow corner the routed feed leaves the composer 16.6 ps and the slices
12.2 to 46.9 ps ahead of the top's registers, against the 15 ps to which the
tree step levels them on estimated wires. At the fast corner the levels stand
within 15.2 ps, since the feed chains are long wires and the top's trunk is
pad cells, whose delay grows more from FF to SS.

The top's own sign-off timing reads the partitions' timing views in place of
their trees. In the top's whole run on 28cc900 (``signoff run
signoff/sidx_top.toml -j 8 --record``, layouts of f383a15,
runs/signoff/sidx_top-whole.txt) the mean arrival at the top's registers is
791.0 ps at SS, with a skew of 21.8 ps and a port skew of 13.1 ps, and the
clocks check passed.
