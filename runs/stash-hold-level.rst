Root definitions near the stash hold
====================================

With a full root table, whose stash holds up to 11 roots after the sizing
run, one root definition in flight brought the composer's claim to the hold
level of 12. A second root definition then waited at the head of the issue
stage until the first was decided, about four cycles, and every message
behind it waited too, although none of them met a bank conflict.

Cause
-----

``sidx_composer_issue`` holds a root definition while the claim (stash roots
and root definitions from issue to the cycle after their decision) reaches
``HOLD_LEVEL`` and a walk or a root definition is in flight. The level was
``STASH_DEPTH - 4``, sized for four definitions a cycle. At two lanes at most
two issue in the cycle the hold acts, and the hold already counts every
definition issued up to the last edge, so a level of 15 keeps the claim
within the 16 entries. Issue stays in beat and slot order, so the mend raises
the level rather than letting later messages pass a held definition, whose
result they would wait for anyway.

Raising the level exposed a gap that the margin of the old level had
covered. A root that enters the stash is set walking one edge after its
definition leaves the flight count, and in that cycle nothing held the
issue stage. At a claim of 15, definitions issued in that cycle.

Fix
---

``HOLD_LEVEL`` is ``STASH_DEPTH - LANES + 1`` (269b3b8), the bound that the
protocol model's notes derive (model/README.rst), and a definition decided in
a cycle keeps ``define_any`` set for one more cycle, until its walk shows in
the stash (2071759). With a stash of 11 a root definition now waits only when
four others issued in the six cycles before it, and with 12 when three did.

Results
-------

Latency in edges from the accepting edge to the edge that samples the
result, from the bench's ``stash`` run (cases of e711db5 and 75dd58b). The
level-12 column is the bench on the RTL before 269b3b8, the gap column the
bench with only ``sidx_composer`` of 269b3b8.

.. list-table::
   :header-rows: 1

   * - Case
     - level 12
     - level 15, gap open
     - both mends
   * - stored root of a second bank 1 to 4 cycles behind a stored collision root, stash of 11 or 12
     - 21 to 18
     - 16
     - 16
   * - the same in one beat of 2, 3 or 4 messages, 2 cycles behind a definition in flight
     - 20, 21, 21
     - 16, 17, 17
     - 16, 17, 17
   * - lookups of other banks behind them
     - up to 19
     - 16
     - 16
   * - stored root of a second bank 1 to 6 cycles behind a new collision root at 14 (must wait for the walk)
     - not run
     - 21 down to 16
     - 118 down to 113

CONFLICTS does not move in the first three cases. The ``forwarding`` and
``workload`` runs pass unchanged (1.0003 keys per lane and cycle).

The composer's whole run on 64ec95f left one control mutant alive,
``valid_7[1]`` inverted in ``define_decided``, since every new root of the
14 case was a lone message on lane 0. The case was repeated with the new root
as the second message of a beat (1d19fcb), and it fails with that mutant
planted by hand (latency 21 and 16 edges where at least 32 are due). The
``stash`` run now takes 39,587 cycles, and its watchdog was raised to 50,000.

Layout
------

The composer and the top were laid out again from the committed files, and
the slice keeps its layout. Synthesis gave 47,626 composer cells against
47,514 before, and the top's netlist is unchanged.

.. list-table::
   :header-rows: 1

   * - Level, check
     - layouts of 595d73e
     - layouts of 2071759
   * - composer, sign-off setup / hold
     - +3.0 / +8.8 ps
     - +4.7 / +9.4 ps (whole run on 64ec95f, SIGNOFF PASS)
   * - composer, layout tool at the outputs
     - -9.2 ps
     - -7.2 ps (listed in signoff/pending)
   * - composer, IR drop VDD / VSS, power
     - 0.51% / 0.51%, 46.66 mW
     - 0.72% / 0.57%, 46.31 mW
   * - top, sign-off setup / hold
     - +4.2 / +6.7 ps
     - +1.8 / +9.4 ps (whole run on f3afb54, SIGNOFF PASS)
   * - top, IR drop VDD / VSS, power
     - 1.55% / 1.36%, 275.74 mW
     - 1.55% / 1.36%, 275.56 mW
   * - flat timing at SS, setup / hold
     - +4.6 / +14.0 ps
     - +2.3 / +18.1 ps
   * - flat timing at FF, setup / hold
     - +189.3 / +8.1 ps
     - +188.1 / +9.8 ps

The top's worst setup path in sign-off is now a beat input into the
composer's pins (``beat_data[181]``, +1.8 ps), which the layout tool reads at
+0.2 ps. The mean clock arrival at the top's own registers moved from 735.4
to 757.6 ps at SS, while those of the partitions moved by less than 4 ps.
Its cause in the top's tree was not traced.

Not checked
-----------

The protocol model was not run again, because it issues one root definition
a cycle and already uses the level that the stash size gives at that rate.
With 15 roots in the stash whose walks have given up and nothing in flight,
two new roots can still issue in one cycle, and the second is then refused
before the first one's walk has run. The hold rule allows it, and no case
covers it.

Sign-off of the top
-------------------

The top's first whole run on these layouts, on 7750faa, passed 28 checks and
failed its levels check, because no slice run had judged the slice's GDS. A
fresh checkout had given every flow file a new date, and the GDS stage,
which went by the dates of the final database and the merge script, wrote
every level's GDS again from unchanged layouts with new time stamps. The
SRAM views were written again for the same reason, and synthesis ran again
on their dates, writing the same netlists. That run counted the slices at
their Liberty and macro estimates alone (64.03 mW, IR drop 0.87%).

The slice's whole run on 46fc37c then judged the rewritten file and gave
the figures of its run on 7eeb86b (SIGNOFF PASS, 28 checks, setup +9.6 ps,
hold +8.1 ps, 52.88 mW). The top's whole run on b7a0f80 found every partition
judged and failed only on the open row that had listed the miss. With the
row removed, the top's whole run on f3afb54 says SIGNOFF PASS with 29 checks.

From 633d113 the GDS stage waits on a stamp of its inputs' content and
writes no time stamps, and synthesis no longer waits on the SRAM views'
dates. On a clean clone built through the final layouts the three GDS files
equal the signed-off files with their dates cleared, a second make wrote
nothing, and with every source file touched it wrote only the SRAM views
again.

The top's run on 7750faa had also left alive a composer mutant,
``define_flight_next[3]`` stuck at 0, which loses eight definitions in flight
from the count and then keeps the hold on after the walks have given up. The
``stash`` run now defines its opening roots again at the full rate of each
bank just before the stash fills (b7a0f80, 39,623 cycles). With the mutant
planted by hand the run fails (four beats never answered, caught by the
watchdog), and the top's runs on b7a0f80 and f3afb54 catch it (28 of 30).
