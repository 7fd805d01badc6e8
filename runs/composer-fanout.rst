Composer: beat copies, register copies and early stash search
=============================================================

Cause
-----

After the compare moved into the banks (runs/composer-bank-local.rst) the
composer held only 61.4 % of its room, under the floor of 66 %, and the bist
mode still missed by 67.8 ps. The remaining paths were the stage 2 shifter
and bank hash behind one beat register, the row hashes of stage 3 behind the
fifo's bypass multiplexer, and XOR trees fed by lane registers that drive 17
or more loads each: the strike hash, the check bits of the root word and the
stash search, which compared each lane's root with 16 entries at stage 7.

Fix
---

The beat register has a copy for each slot's shifter, and the one-hot offset
selects have four copies each, so that no register drives a whole byte
column. The root's rows are hashed at stage 2 beside its bank, which leaves
stage 3 with issue alone, and the check bits of each root's word are computed
at stage 3. The strike hash is built a quarter of the key a stage from stage
4 to stage 7, each part from its own copy of its key bits. The stash is
searched at stage 6 with its own copy of the root, against the stash as it
stood a cycle before the bank compare; an entry written since is left out,
and the bypass and the word as read cover the roots that moved in that
cycle. The id found waits in the bank until stage 8, and the bank takes its
new id by rank from the queue window itself.

.. list-table:: Placed composer before and after the copies
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, TNS (func)
     - -31.6 ps, -0.98 ns
     - -29.7 ps, -0.22 ns
   * - setup WNS, TNS (bist)
     - -67.8 ps, -3.98 ns
     - -54.6 ps, -0.37 ns
   * - trial global route overflow
     - 0
     - 0
   * - cells, flip-flops (synthesis)
     - 52,539, 12,136
     - 55,234, 14,913
   * - utilization outside the macros
     - 61.4 %
     - 67.6 %

The func mode then missed only at the ``key_beat_seq`` pins (-29.7 ps), whose
registers were placed with the shifters beside the lower macros, 150 um from
their pins. The bist mode missed on three strike hash parts and the stash
search, where the full-adder cells of the XOR trees carry the delay for
inputs that switch together.

What failed
-----------

The next change split every register copy in two. It placed at -77.6 ps,
because repair judged the target out of reach and stopped early (see
runs/composer-head-register.rst). The placement of the front end moves
between the side columns from one netlist to the next, so single figures of
this size are not stable.
