Composer: head register and repair within reach
===============================================

Cause
-----

Two placements of nearly the same composer ended far apart. In the bad one
setup repair gave up early. The layout tool's lines are in ``tools/logs/composer-head-register.txt``.

Repair goes by the worst end, so one path that improves slowly stops the
work on every other. The slow ones were late choices that fan out into wide
registers: the fifo's empty flag selecting every field of the head beat for
issue, the scrub grant waiting for the relocation step's choice and then
steering all 64 bits of a bank's write data, the relocation merge and the
row hash of the evicted root in one stage, and the stash search and strike
hash behind registers of many loads.

Fix
---

The head beat stands in a register of its own. It is refilled from the fifo
store or straight from stage 2 when the store is empty, so issue reads only
registers and the head-select multiplexer moves in front of the head
register, where the selects come from flip-flops. Latency and the ready
count are unchanged. A write-back no longer waits for the step choice: the
bank lets a step override it, and the write data changes only for a write or
a write-back. The relocation unit hashes both ways' words at stage 7 and the
step's way selects at stage 8. The stash is searched half the root at stage
5 and half at stage 6, and the strike hash a fifth of the key a stage from
stage 3, each part from two copies of its key bits. The check bits of a
step's carried root are computed as it is read from the stash.

.. list-table:: Placed composer before and after
   :header-rows: 1

   * - Figure
     - Before (repair stopped early)
     - After
   * - setup WNS, TNS (func)
     - -154.9 ps, -50.8 ns
     - -19.3 ps, -0.36 ns
   * - setup WNS, TNS (bist)
     - -154.9 ps, -43.0 ns
     - -20.3 ps, -0.40 ns
   * - worst slack before setup repair
     - -522.4 ps
     - -289.4 ps
   * - trial global route overflow
     - 0
     - 702
   * - cells, flip-flops (synthesis)
     - 57,152, 15,477
     - 55,366, 14,880
   * - utilization outside the macros
     - 69.6 %
     - 67.3 %

Every check of scripts/check_floorplan.py passes on the placed composer, with
40 scan chains of 372 flip-flops. The worst paths left are the check bits of
a step's root (-19.3 ps func), one strike hash part (-20.3 ps bist), the
relocation merge and the stage 2 shifter (about -16 ps). Hold misses by
10.4 ps at the beat inputs with ideal clocks, which hold repair after the
clock tree is left to cover.

What remains
------------

The overflow of 702 tracks lies at 340 to 380 um, where the beat nets enter
the column beside banks 0 and 1. The 512 beat pins stand within 28 um
(289 to 317 um) at the top of their allowed span, and placement put the
four beat register copies and the shifters in that column rather than in the
middle. A trial with two beat copies, each serving two slots, placed at
-17.3 ps in both modes but held only 65.2 % of the room and overflowed by
6,319 tracks beside bank 2, so the four copies stay. Which side column the
front end takes changes from one netlist to the next. A placement region for
the beat register and the shifters beside the beat pins would hold it, but
that is a floorplan setting. The clock tree, routing, the fast corner and
equivalence were not run.
