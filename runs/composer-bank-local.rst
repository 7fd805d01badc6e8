Composer: compare, bypass and write data beside each bank
=========================================================

Cause
-----

The first full-size composer placed at -89.4 ps (func) and -132.8 ps (bist),
and a trial global route overflowed by 10,524 tracks, almost all vertical,
between 100 and 175 um where the middle meets the lower macros. Every lane
compared its root with the words of all eight macros and with every bank's
bypass, so 8 x 57 bits of read data ran the length of the strip to the lane
logic, and the scrub and the relocation engine picked their words from all
banks the same way. Write data went back to the banks as 64-bit codes, and a
single march engine drove all eight macros::

    Startpoint: data_1[308]$_DFF_P_   Endpoint: beat_2[270]$_DFF_P_       -89.4   slack (VIOLATED)
    Startpoint: lane_5[19]$_DFF_P_    Endpoint: strike_rows_6[12]$_DFF_P_ -132.8  slack (VIOLATED)
    Startpoint: u_bist.bist_wdata[50] Endpoint: u_root_b2_w1.u_ram        -101.4  slack (VIOLATED)
    Total          3140458       1772155           56.43%             5 / 12 / 10524

Fix
---

A bank takes one message a cycle, so the compare belongs to the bank, not to
the lane. Each bank module now receives the root of the message or step that
read it at stage 6 and compares it at stage 7 with its own two words and its
own bypass entries, which it holds. Only found, taken and the id go back to
the lanes. The relocation merge and the correction write-back are done in the
bank as well, one write-back waiting per bank. The bank builds its write
code from the root it already holds and the check bits of the new id, so the
decision sends it a commit flag and a rank instead of a codeword. Lanes search
the stash only. Each bank has its own march engine.

The strike hash was split into a root part at stage 5 and a field part at
stage 6. The offset scan of
the beat (the bank hash at every offset) was replaced by a shifter with
one-hot selects decoded from the offset pins, and the hash of the extracted
root.

.. list-table:: Placed composer, first change against the first placement
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS, TNS (func)
     - -89.4 ps, -33.4 ns
     - -31.6 ps, -0.98 ns
   * - setup WNS, TNS (bist)
     - -132.8 ps, -34.4 ns
     - -67.8 ps, -3.98 ns
   * - trial global route overflow
     - 10,524
     - 0
   * - cells, flip-flops (synthesis)
     - 59,453, 12,093
     - 52,539, 12,136
   * - utilization outside the macros
     - 67.4 %
     - 61.4 %

What failed
-----------

The utilization fell below the floor of 66 %, because repair needed far fewer
buffers, and the floorplan check failed on it. The bist mode stayed about
35 ps worse than the func mode on the same XOR trees: the timer charges
inputs that switch together on the full-adder and AO32 cells only with
``bist_mode`` held at 1, and placement repairs in the func mode alone. Both
are taken up in runs/composer-fanout.rst.
