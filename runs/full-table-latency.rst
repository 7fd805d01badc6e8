Latency with a full ID space and a full stash
=============================================

Two waits took messages past the latency of the stage table in states that a
desk reaches in normal use: every series ID in use, and a full root table
with 11 or more roots in the stash.

Cause
-----

Crossbar. The straight path asked for room and IDs for ``LANES`` series
definitions whatever the arriving lanes held
(``ample = room_above[LANES-1] & (&series_available)``). With fewer than two
IDs on offer every message, lookups included, went through the crossbar FIFO
and left a cycle later.

Composer issue. While the claim (stash roots and root definitions between
issue and decision) reached the hold level of 12 and a walk or a root
definition was in flight, ``run = enable && !hold`` stopped every slot on
every bank, although only a root definition can add to the stash and a walk
step takes one bank a cycle. None of these waits counted in CONFLICTS.

Fix
---

The straight path asks for room only for the series definitions among the
arriving lanes and for no ID, since a definition that finds no ID is refused
there as in the FIFO's window (3d33454). Under the stash hold, root
definitions wait without counting, and a message for the bank that the
relocation engine tries in that cycle waits and counts as a bank conflict
(58796ec). The bank tried next is registered beside the engine's turn
pointer, so the issue decision reads only registers, and the hold enters each
slot at one gate as before. A step whose bank a message took in the first
cycle of its wait can therefore wait one cycle more.

The protocol model of the composer's pipeline holds the same rule (fee4acc).
Every root stays held exactly once and none is refused while a walk is under
way (``composer_pipe`` 1,593,901 states, ``composer_pipe:ROOTS=5,STASH=1``
4,909,068 states). With root definitions not held, the 5-root size fails with
a root refused during a walk (621,281 states).

Results
-------

Latency in edges from the accepting edge to the edge that samples the result,
from the bench cases of e913cb2 and b08f9e9 (``full`` and ``stash`` runs).

.. list-table::
   :header-rows: 1

   * - Case
     - b1fc696
     - after the mends
   * - beats of four / two lookups, one ID left or none
     - 18 / 17
     - 17 / 16
   * - lookup of another root bank 0 to 4 cycles behind a stored root, stash at 11, 12 or 16
     - 21 down to 17
     - 16
   * - lookups of another root bank every other cycle beside a walk, stash at 11 or 12
     - up to 116
     - 16
   * - lookups of the walking root bank, stash at 13
     - 16 to 110, CONFLICTS unchanged
     - 16 to 18, CONFLICTS +30

Every root of the stash case is found again after its walk, and the ``roots``
and ``stash`` runs pass with the default seed and seeds 2 to 5. The placed composer of the mend
met setup in func at +15.4 ps (+19.6 ps before it, on a path the mend does
not touch).
