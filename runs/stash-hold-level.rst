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
