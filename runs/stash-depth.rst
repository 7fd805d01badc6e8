Stash size and the hold's count
===============================

Two faults of the composer's stash hold were found by directed runs on the
design signed off at 8d98aa2, both at two lanes and both without any bank
conflict.

* Root definitions of stored roots, offered one a beat beside a stash of 10,
  11 or 12 given-up roots, brought the claim to the hold level of 15. The
  definition held there, and every message behind it, took 18, 19 or 20
  edges against the 16 of the stage table, with ``beat_ready`` low for 2, 3
  or 4 cycles.
* With 15 given-up roots and nothing in flight, two new roots in one beat
  issued together. The first took the 16th entry and started a walk, and the
  second found the stash full and was refused while that walk could still
  free an entry.

Cause
-----

The claim counted every root definition from its issue to the cycle after
its decision, six cycles, also a definition of a stored root, which can
never take an entry. At two lanes up to 12 definitions counted at once, so a
full table's stash of 11 or 12 reached the level with four or three
definitions in flight. With no walk and no definition in flight the hold was
off, and then ``LANES`` definitions could issue in one cycle at a claim of
15.

Fix
---

3255c05 changes three things in ``sidx_composer``, ``sidx_composer_issue`` and
``sidx_composer_stash`` (section Root stash and relocation of the
specification):

* a definition whose root was found, or that finds one of its slots empty,
  leaves the claim in its decision cycle, so a definition counts for five
  cycles;
* the stash holds ``12 + 6 * LANES`` roots (24 at two lanes, hold level 23),
  so 12 given-up roots, ``5 * LANES`` counted definitions and a cycle's issue
  stay below the level at the full rate of every lane;
* at the level with no walk and no definition in flight, a cycle issues only
  the first root definition in slot order.

The free list wraps its positions by a subtraction, since 24 is not a power
of two. The STASH count keeps its 5 bits at two lanes.

Results
-------

Edges from the accepting edge to the sampling edge, from the bench's
``roots`` run (cases of dfb0198), on the RTL of 8d98aa2 and of 3255c05.

.. list-table::
   :header-rows: 1

   * - Case
     - 8d98aa2
     - 3255c05
   * - stored-root definitions one a beat, then one on a third bank and eight lookups, stash of 10 / 11 / 12
     - 18 / 19 / 20, ``beat_ready`` low 2 / 3 / 4 cycles
     - 16, never low
   * - pairs of stored-root definitions at the full rate of both lanes, then lookups, stash of 12
     - up to 26, low 15 cycles, CONFLICTS +3
     - 16, never low, CONFLICTS unchanged
   * - two new roots of two banks in one beat, stash one short of full
     - the lane 1 root refused (two sets of roots)
     - both inserted, STASH back to one short of full after the walks

The other runs pass on 3255c05 with their stash cases set against
``STASH_DEPTH`` and the hold level (bcf8198, a2906b9). The protocol model of
the composer counts the same way (0e48990) and passes with the same states,
since its single lane and bank cannot tell the two counts apart
(model/README.rst).

The composer's first whole run, on the layout of 3255c05 and stopped after
its mutants check, left the mutant ``freed``
stuck at 0 alive, because sixteen freeing walks no longer reached the level
of 23. The stash run now has as many freeing walks as the hold level
(2331001), and with the mutant planted by hand it fails 15 checks (pairs at
20 to 28 edges, a beat of four at 47).

Layout
------

Synthesis gives 51,313 composer cells against 47,506 before, and the
composer's routed utilization is 78.4% against 74.5%. The top's and the
slice's netlists are unchanged.

With the flow as it stood, the composer's ECO spent every round on its key
outputs, which the layout tool read down to -15.7 ps and sign-off read met,
and undid each for too little gain. Sign-off then found a path from the stage
2 register ``coarse_1[66]`` into the beat FIFO's head 1.6 ps short. The
composer's ECO now counts its late output budgets from the late clock arrival
at the reference register, as the slice's does (b8d7d82), and sign-off read
+0.9 ps after it.

The layout tool still read paths from the offset registers ``coarse_1[*]``,
each driving about 40 loads, into ``u_fifo.head`` at -5.6 ps, where sign-off
read +2.4 ps. The cells and the clock arrivals are alike in both, and the gap
comes from the wires: the layout tool extracts 40.0 fF at the register's
output where sign-off extracts 38.5 fF, and each stage is a little slower.
That figure reached the top twice. The composer's timing view gave it a
minimum period of 683.5 ps, and flat timing read -5.6 ps. The repair would
not split those nets, so the composer's ECO now gives every register output
on a register path within 5 ps of failing, and with more than 20 loads, a
buffer for every load off those paths (9445743, 6 of 14 such outputs). The
layout tool then reads every register path met, and the view's minimum
period is 675.5 ps. The top was laid out again on that view.

.. list-table::
   :header-rows: 1

   * - Level, check
     - layouts of 2071759
     - layouts of b8d7d82
     - layouts of 9445743 and 8c4a12d
   * - composer, sign-off setup / hold
     - +4.7 / +9.4 ps
     - +0.9 / +4.5 ps
     - +0.6 / +4.5 ps
   * - composer, layout tool at the outputs / worst register path
     - -7.2 ps / met
     - -15.7 / -5.6 ps
     - -15.7 ps / +7.4 ps
   * - composer's view, minimum period
     - met
     - 683.5 ps
     - 675.5 ps
   * - top, sign-off setup / hold
     - +1.8 / +9.4 ps
     - -3.1 / +10.2 ps, and the composer's minimum period 5.6 ps short
     - -4.5 / +11.0 ps (119 beat inputs), then -2.2 / +11.0 ps (two) after the top's ECO of 8c4a12d
   * - top, layout tool at stage final
     - +0.2 ps
     - -1.6 ps at the composer's beat pins
     - +4.3 / +10.5 ps, then +6.5 / +10.4 ps
   * - flat timing at SS, setup / hold
     - +2.3 / +18.1 ps
     - -5.6 / +18.1 ps
     - +2.4 / +18.1 ps
   * - flat timing at FF, setup / hold
     - +188.1 / +9.8 ps
     - +177.8 / +9.4 ps
     - +177.7 / +8.6 ps, then +177.2 / +9.0 ps

The top on the composer of 9445743 met the composer's view, but sign-off
read 119 beat inputs short at the composer's pins, worst ``beat_data[471]``
at -4.5 ps, where the layout tool read +4.3 ps: sign-off counts the late
input budget from the late clock arrival at the reference register, the tool
from the mean. The top's ECO now repairs the beat inputs against a budget
10 ps tighter (8c4a12d). Two beat inputs still missed by up to 2.2 ps on
that layout, each behind two hold buffers from the route stage, ahead of a
pin whose setup time in the composer's view is 168.2 ps. The top's ECO of
969d69d takes such padding out where hold allows, and meets them
(runs/top-beat-padding.rst).

Sign-off figures on b8d7d82, 9445743 and 8c4a12d come from ``signoff run
--only slack``, the layout tool's from ``make check-flow-LEVEL-final``, flat
timing from ``make flat-timing clock-report`` (runs/flat/timing-b8d7d82.txt,
runs/flat/timing-9445743.txt and runs/flat/timing-8c4a12d.txt). Gate-level scan shift, four-state reset and
BIST pass on the final netlists of 8c4a12d.

Sign-off
--------

The composer's whole run on bd8434c (``signoff run signoff/sidx_composer.toml
-j 8 --record``, layout of 9445743, runs/signoff/sidx_composer-whole.txt) says
SIGNOFF OPEN. Every check passes but mutants: setup +0.6 ps, hold +4.5 ps,
IR drop VDD 0.59% and VSS 0.52%, 47.24 mW, 51,313 cells, and the control
mutants 20 of 20. The mutants over all modules catch 25 of 30, and the
freed-walk case now catches ``freed`` stuck at 0. Of the five survivors, four
are those of earlier runs, which change nothing that a port shows
(tb/README.rst, Known misses), and the fifth is the stash's tail wrap with
bit 0 of its compare input forced to 1. The tail's position is 1 to 24 and
the depth of 24 is even, so the compare answers alike for every position, but
the sign-off's proof stops at its conflict limit ("Reached local conflict
limit (500)") and counts it a survivor. ``make mutant-equiv`` proves the
mutated stash equal to the stash as written with the equivalence tool, and
``make mutant-equiv-bad`` fails with bit 3 forced (tail 15 then steps to 24).
The item stands in signoff/pending under a ``tool:`` reason.

The slice's whole run on c88b66e (layout of c95c3f4) says SIGNOFF PASS with
28 checks: setup +9.6 ps, hold +8.1 ps, IR drop VDD 0.78% and VSS 0.76%,
52.88 mW (runs/signoff/sidx_slice-whole.txt). The top has no whole run on
these layouts. Its bench, coverage and mutants parts pass (``make
bench-sidx_top``, 28 of 30 and 19 of 20).

Not checked
-----------

* No whole run of the top was made on these layouts, so its levels check and
  its IR drop, power, DRC and LVS on the merged GDS are not judged on them.
* The protocol model cannot tell the narrower count from the wider one, nor
  exercise the one definition a cycle at the level, since it has one lane
  and one bank (model/README.rst).
* The ``roots`` run's hold cases bring the claim to 15, below this stash's
  level of 23; the new size is checked through their full-rate case at a
  stash of 12 and through the stash run's cases set against the level.
* On 8d98aa2 the lane 1 root refused beside a full stash did not raise
  REFUSED. The case no longer refuses on this RTL, and the counter was not
  looked at further.
* The composer's equivalence proof in tools/equiv.mk ended undecided once
  (776 s of its 900 s, on a loaded machine) and passed in 68 s on the same
  netlists later. Its budget is now 1800 s (c11d9ff).
* The release bars were not run, and ``make handoff`` was not run on these
  layouts.
