First full pass: partitions routed, composer signed off in full
===============================================================

The composer and the slice were taken through the clock tree, routing,
fillers and the GDS merge with the flow of 24cab63, and the composer was
then run through the whole sign-off (``make signoff`` for that level, recorded
in ``runs/signoff.csv``, on 14623dd). The slice layout is of the RTL before
the scrub re-read of bef1234; the slice has not been laid out again since.

Cause and fix
-------------

The first slice route ended with six violations at the top pins of the four
expiry macros, which abutted the strike macros above them: a pin 0.05 um
below the macro's edge had no room for its wire. Two rows now separate the
expiry macro from the strike macro above it, and the route closed with no
violation.

The composer's beat register was first split into four clock gates, one per
slot copy, to move its gate closer to the registers. The placed tree still
put every gate near the root, and the enable from ``beat_valid`` missed by
48.9 ps at each of the four gates against 11.5 ps for the single gate before.
The single gate now opens on ``ready`` alone, a register of the composer's
own, so the pin no longer reaches a gate enable. The beat register then loads
in idle cycles too, and stage 2 reads it only behind ``valid_1``.

.. list-table:: Composer, beat gate
   :header-rows: 1

   * - Figure
     - Four gates on ``accept``
     - One gate on ``ready``
   * - worst setup after the tree (estimated wires, slow corner)
     - -92.4 ps
     - -43.4 ps
   * - worst setup after routing (signoff, func, slow corner)
     - not signed off
     - -66.1 ps, 21 endpoints

Results
-------

.. list-table:: Routed partitions
   :header-rows: 1

   * - Figure
     - Composer (24cab63)
     - Slice (24cab63)
   * - router violations
     - 0
     - 0
   * - setup WNS, slow corner
     - -66.1 ps (signoff)
     - -140.5 ps (the layout tool's extraction)
   * - hold WNS
     - +6.1 ps (signoff)
     - +0.3 ps (the layout tool's extraction)
   * - scan shift simulation of the final netlist
     - 40 chains, 340 to 373 flops, all pass
     - 32 chains of 397 flops, all pass
   * - four-state reset simulation of the final netlist
     - 29 outputs, none unknown outside the specification's rule
     - 15 outputs, none unknown outside the specification's rule

The composer's worst path runs from the FIFO head register into the enable of
the head's own clock gate, which the tree builder places near the root, 160 ps
ahead of the registers that it gates. The slice's worst paths run from the
issue FIFO's read pointer into its count and into the strike address
registers: -38.5 ps after the tree with estimated wires, -140.7 ps once
routed, so those nets lost about 100 ps to their routes. The routed repair
kept none of its rounds there, since most of their cells did not route.

The composer's whole run failed slack, clocks (port skew 41.9 ps against
33.9 ps at 12 of 2,878 port registers), gatesim, power, ir, and coverage and
mutants, the last two only because the bench's ``errors`` run failed before
bef1234. Lines of its report are in ``runs/signoff/sidx_composer-whole.txt``.
Every gate-level run fails at the first beat (sequence tag 0000 where 0001 is
expected), on the synthesized as well as the final netlist, while the
equivalence proofs pass. The cause is not found; a zero-delay race at the
gated beat and FIFO head registers is the first suspect. The power and IR
checks read the same workload and gave no figure.

Not run
-------

The slice and the top have no whole sign-off run. The slice layout was not
redone for the RTL of bef1234, whose placement reads -39.6 ps in CI. The top
was placed and its tree built on the partitions' routed abstracts, without
the insertion target of the partitions. Its tree reaches its registers at
494.6 ps, and the tree's repair read -436.7 ps of setup at the slow corner
(-19.5 ps at the fast one), since the partitions' abstracts carry their own
360 ps of insertion behind their clock pins and the top's tree does not allow
for it. Its global route then overflowed on 5% of the die, worst at
(145.9, 239.4) um between the composer and the slices at the spine, and the
flow stopped there. The top needs its tree balanced against the partitions'
insertion, and room at the composer's east edge, before it is routed.
