Composer: first clock tree
==========================

Cause
-----

The clock tree script was first run on the placed composer as the slice had
used it, with each SRAM clock pin wired onto the leaf that clocks its read
register's clock gate, and setup and hold repaired one mode after the other.
The builder reported a balanced tree, and the timer did not agree. The layout tool's lines are in ``tools/logs/composer-clock-tree.txt``.

The leaves that took a macro also drove tree buffers further down, and the
macro's pin stood up to 100 um from the gate (``u_root_b2_w0.u_ram`` at 127 um
on a leaf net at 58 to 111 um). The pin and its wire slowed every register
behind those leaves by up to 50 ps. The repair in one mode at a time did harm
as well. Hold repair in shift, with its 5 ns clock, put delay cells on
functional paths that only func and bist time, such as a ``HB4xp67`` of 96 ps
before ``ready`` and a ``HB1xp67`` at the ``key_srow`` outputs.

Fix
---

Each SRAM is now clocked by a buffer of its own beside the leaf buffer nearest
its clock pin, driven from that leaf buffer's input. Setup and hold are
repaired in all three modes at both corners at once, each a scene of its own,
and setup repair goes on past a worst end that it cannot meet
(the setting in the tools folder). The constraints are read again once
the wires are estimated, because the port budgets count from the register
nearest the mean arrival, which they otherwise pick from a clock without
wires. Read before the estimate, a session reported -44.0 ps and 0.12 ns of
TNS with hold met by 10.4 ps, where a fresh session found -68.9 ps, 7.2 ns and
-12.3 ps of hold.

The tree builder's skew bound was 30 ps. At that bound the composer's tree
came out 33 ps deeper and the slice's 109 ps deeper than at 45 ps, and the
composer's registers spread as far at either bound. The bound is now 45 ps,
and the shared insertion target of 360 ps follows from the two trees at that
bound (doc/clocking.rst).

.. list-table:: Register clock arrival at the slow corner after the tree alone (estimated wires, no skew bound)
   :header-rows: 1

   * - SRAM clock pins
     - Mean
     - Earliest to latest
     - 5% to 95%
   * - on the leaf of the read register's gate
     - 356.0 ps
     - 314.5 to 424.0 ps
     - 343.8 to 396.9 ps
   * - on a buffer of their own beside the nearest leaf
     - 348.6 ps
     - 339.7 to 375.1 ps
     - 343.9 to 355.9 ps

.. list-table:: Repair after the tree, same tree (skew bound 30 ps, one pad stage), func at the slow corner
   :header-rows: 1

   * - Repair
     - Setup WNS, TNS
     - Hold WNS in shift, slow and fast corner
   * - hold in shift, then bist, then func, one mode at a time
     - -71.0 ps, -20.5 ns
     - -83.6 ps, -48.5 ps
   * - every mode at once
     - -71.2 ps, -8.9 ns
     - 12.2 ps, 2.3 ps
   * - every mode at once, repair past the worst end
     - -61.3 ps, -3.0 ns
     - 12.2 ps, 2.3 ps

All three rows were read before the constraints were read again after the
estimate, so they compare the repairs and not the final figures. With the
skew bound at 45 ps, no pad and the constraints read again, the composer
reached -71.0 ps and -1.76 ns of setup with hold met by 10.8 ps and 2.7 ps,
the same in a fresh session. Its placement has changed since, for the route
(runs/composer-route.rst).

The worst ends left are the ``key_beat_seq`` outputs, whose registers stand
up to 185 um from their pins beside the beat logic, and the enable of
``u_beat_gate``, whose clock pin is reached about 200 ps before the mean.
The slice was not built with this script.
