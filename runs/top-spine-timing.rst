Top: crossbar, allocator and reorder buffer along the spine
===========================================================

Cause
-----

On the current top RTL (runs/top-replacement.rst) three structures missed by
150 to 225 ps. The crossbar decided on the arriving keys in the cycle in
which they came from the composer, about 190 ps after the edge and 100 um
away, and that decision selected 112-bit fields into eight slice ports and
moved the fifo and allocator state. The reorder buffer read the entry behind
its head (32 to 1, across 190 um of the spine) and merged it into the head
stage under the completion, which depends on the results arriving in that
cycle. Descriptors, results, the retire pulse and the BIST pulses crossed
the spine with logic at one end.

Fix
---

The stage table is kept: the crossbar register at stage 9, the reorder
buffer and output register at stage 16, and 16 edges for a message without
conflicts.

Crossbar. The arriving lanes go straight to the slice ports only when the
fifo is empty, every slice has credits for both its ports, four series
definitions have room and IDs on offer, and no slice is asked for a third
port. In every other case the lanes wait one cycle in the fifo and the
window decides on them in order with the full checks. The crossbar register
holds the four sources in queue order with their series IDs, once beside
each slice column, and the route of each slice port. The 4 to 1 port
multiplexers stand after it, so the late decision loads only routes, valid
bits and counts. The fifo occupancy, the meta of the first queue positions,
the credits and the series room are registered for every count that can be
taken or sent, and the count of last cycle picks them at the start of the
next. The window is decided for every such count, and the count picks the
decision.

Allocator. The offers for every count of IDs used are built a cycle ahead
from the returned IDs on offer, the first eight items of the store held in
flip-flops, the returns that arrive and the counter. The store is read from
registers only. The push enable and the count of roots taken arrive a cycle
late, which only holds back pushes.

Reorder buffer. Descriptors open their entries a cycle later, from a
register halfway along the spine. Results land in a register before the
entries are written, and each landed result is matched against the head and
the two entries behind it as it arrives. The head stands in a stage with
every landed result, and a second stage reads the entry behind it every cycle
and stands in for the head in the cycle after a completion. The completion
moves the head through a clock gate and loads no wide field. Series results
are counted from the output register. The retire pulse takes a second
flip-flop towards the composer.

Top. The BIST start and clear pulses are registered again beside each
partition. The register block samples the stash count through two flip-flops
and the series counts through one.

No queue grows. The crossbar credit loop to the composer is unchanged, and
so are the slice credits. A beat now holds its reorder buffer entry for
about 20 cycles at full rate against the 32 entries.

.. list-table:: Placed top, slow corner, partitions as abstracts
   :header-rows: 1

   * - Figure
     - Current RTL
     - After
   * - synthesized cells
     - 45,087
     - 44,242
   * - flip-flops
     - 11,631
     - 12,328
   * - synthesis estimate
     - -125.9 ps
     - -38.7 ps
   * - setup WNS and TNS, functional and BIST mode
     - -225.8 ps, -278.2 ns
     - -56.3 ps, -3.30 ns
   * - endpoints that miss
     - 5,266
     - 259
   * - hold WNS
     - -9.1 ps
     - -9.1 ps
   * - shift mode setup WNS
     - not run
     - 103.1 ps
   * - trial global route, gcell edges short of tracks
     - 33
     - 0
   * - longest top scan chain
     - 374
     - 396
   * - design area
     - not kept
     - 208,603 um2

The worst ends left are the allocator's store items (-56.3 ps), a register
block counter (-42.1 ps), the window decision into the count of IDs used
(-39.9 ps), the crossbar register to slices 1 and 3 through the port
multiplexer (-35.6 ps) and slice 0 results into the output register
(-32.5 ps). The hold miss is at the composer's ``beat_data`` pins, with a
minimum input delay of 0.

The setup repair of the placement stops early on this design and in some
runs resizes no cell, so x1 gates and hold delay cells (``HB1xp67``) stay in
setup paths, and small changes move the result by some 50 ps. The same RTL
without the last change to the store read gave -30.1 ps (TNS -1.16 ns) with
the constraints as they stood before the scan ports got their delays in every
mode, and -86.0 ps after. A second setup repair with every reachable end
closed, run outside the flow on the final database, reached -29.2 ps and
TNS -43.7 ps.

Under pressure the crossbar behaves differently. When a slice is short of
credits, a slice gets a third message, series room runs low or fewer than
four IDs are on offer, the whole cycle waits in the fifo, where the messages
ahead of the blocking one used to go on at once, and that cycle's wait is not
counted in CONFLICTS. In the bench this costs one edge on some beats of the
series stream of the forwarding run, which misses the latency limit with the
earlier top RTL as well, and CONFLICTS counts 615 against 639 over that
stream. Series definitions now count against the cap of 48 from the crossbar
until their result leaves the output register.

The bench gave the same results with this RTL and with the earlier top RTL
on the same partition RTL: nine runs pass, ``regs`` and ``forwarding`` fail
on the slices' write slot and series stream. Equivalence was not checked,
since the behaviour under pressure changed. The abstracts are those of the
partitions' earlier placements, so the timing at their pins is an estimate,
and the clock tree and routing were not run.
