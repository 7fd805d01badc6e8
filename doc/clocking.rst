Clocking
========

Each partition builds its own tree for ``clk`` from its clock pin, and the top
delivers ``clk`` to every partition pin along the spine. The partitions are
built to one insertion target, so that the top can clock its own registers at
the same time as the registers inside the partitions and time every hop from
one register to the next as a plain path of one cycle.

Insertion target
----------------

The insertion of a partition is the mean arrival of ``clk`` at its
registers, measured from the partition's clock pin at the slow corner with the
pin driven by ``BUFx4_ASAP7_75t_R``, as the sign-off helper ``mean_clock_arrival``
reads it. Macros and clock gates are not counted. The target is the same for
the composer and the slice.

.. list-table:: Insertion target
   :header-rows: 1

   * - Figure
     - Value
   * - target at the slow corner
     - 410 ps
   * - tolerance, held at the tree step on estimated wires
     - 15 ps either way

The target was first set at 360 ps from the trees that the builder makes
without help at the skew bound below: 349 ps for the composer on its first
placement and 329 to 354 ps for the slice. On the slice of fae1837 the tree
came to 404.0 ps, past the target and its tolerance, and the target was raised
to 410 ps for both partitions. The composer's tree of the same commit, 337.3 ps,
is brought up to it by three pad buffers. A partition whose tree falls short
is brought up to the target by tree buffers (``BUFx8_ASAP7_75t_R``) between
its clock pin and the root of the tree. They scale with the tree between the
corners, which a delay cell would not. A tree that ends later than the target
and its tolerance stops the flow, and the target is then raised for both
partitions together.

The top balances against the target. A register of the top that exchanges
data with a partition is clocked one target (410 ps) after the partition's
clock pin, so that launch and capture stand at the same nominal time on every
hop. The partitions' clock pins are taken off the clock while the top's tree
is built. A split buffer beside the clock port then drives the top's tree and
one chain of ``BUFx12f_ASAP7_75t_R`` repeaters for each partition, with a
repeater every 100 um up the clock channel and along the spine to the pin. A
chain that arrives early gets ``BUFx4_ASAP7_75t_R`` stages at its head until
the five pins stand within 6 ps of the latest. The top's tree is then delayed
behind ``BUFx4_ASAP7_75t_R`` pad stages between the split and its root until
the mean arrival at its registers is the mean pin arrival plus the target. Each
partition's timing views carry its routed insertion, which differs from the
target by the wires that the estimate did not see, and flat timing across the
levels checks what the views hide.

Tree
----

The tree is built from ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in RVT, with a
``BUFx12f`` root, and its wires are estimated on M5, the middle of the clock's
layers (M4 to M6). The builder is bounded to 45 ps of skew. With a bound of 30 ps it
built the trees 33 ps (composer) and 109 ps (slice) deeper, and the composer's
registers spread as far as with 45 ps.

Clock gates (``ICGx1_ASAP7_75t_R``, with ``scan_en`` as their test enable) are
leaves of the tree, and the registers behind them are balanced with the rest.
The clock pin of a gate that serves a wide register is therefore reached early,
up to 210 ps before the mean where the gated tree has four levels, and a path
into the gate's enable loses that time.

SRAM clocks
-----------

The SRAM clock pins are taken off the clock while the tree is built, so that
the builder does not give the macros a tree of their own. Each macro is then
clocked by a ``BUFx8_ASAP7_75t_R`` of its own, placed beside the leaf buffer
nearest its clock pin and driven from the same net as that leaf buffer. Only
leaves with buffers alone between them and the clock pin are taken, because a
leaf behind a clock gate would clock the macro only while that gate is open.
Wired straight onto a leaf, the macro's pin and up to 100 um of wire slowed
that leaf and every tree buffer behind it, and the registers spread over 110 ps
instead of 35 ps. A macro is clocked 14 to 47 ps after the mean arrival of the
registers at the slow corner, which the hold repair at its inputs covers.

The slice's buffers are driven from one level higher, from the input of the
leaf buffer's own driver, so its macros are clocked about one buffer stage
ahead of their registers. The hold of the slice's 3,264 SRAM inputs could not
be padded in its channels: with the macros on the leaf level, 968 inputs missed
hold at the fast corner by up to 23 ps after the tree, and hold repair left the
slice at -47.6 ps, with 1,370 of its fixes refused for want of room. One level
up, 55 inputs missed by at most 6.9 ps, and the repair met hold at both corners
on the same placement. The read from each macro gains the same time, and its
input paths keep over 280 ps of setup slack.

Scan enable
-----------

``scan_en`` is constant in every mode, so its tree is built for slew and load
only, by the design repair at placement. It drives at most 64 loads a net.

Repair after the tree
---------------------

Setup and hold are repaired in all three modes at the slow and the fast corner
at once, each mode and corner a scene of its own, so that a repair in one mode
sees what it costs the others. Hold is repaired to a margin of 10 ps after the
tree and 5 ps on the global routes. A hold repair in one mode alone, with the
5 ns clock of shift, put delay cells on functional paths that only the other
modes time. The SRAM inputs need 50 ps of hold, which buffers and delay cells
give on the path from the BIST multiplexer, never another gate.

Results
-------

.. list-table:: Clock of the composer after the tree (estimated wires)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - tree alone
     - 336.1 ps
     -
   * - pad buffers
     - one, 21.1 ps
     -
   * - mean arrival at the registers
     - 357.5 ps
     - 195.4 ps
   * - registers and macros, earliest and latest
     - 347.4 ps, 404.3 ps
     - 183.8 ps, 236.6 ps
   * - 1% to 99%
     - 350.2 ps to 368.4 ps
     - 187.4 ps to 204.7 ps
   * - SRAM clock pins
     - 371.5 ps to 404.3 ps
     -

.. list-table:: Clock of the slice after the tree (estimated wires)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - tree alone
     - 353.9 ps
     -
   * - pad buffers
     - none
     -
   * - mean arrival at the registers
     - 354.5 ps
     - 192.6 ps
   * - registers, 5% to 95%
     - 346.1 ps to 366.4 ps
     - 184.2 ps to 202.5 ps
   * - registers at the ports, earliest and latest
     - 338.6 ps, 366.3 ps
     - 174.8 ps, 209.1 ps
   * - SRAM clock pins
     - 305.0 ps to 363.2 ps
     - 165.0 ps to 199.2 ps
