Top: port buffers of the beat inputs
=====================================

Cause
-----

On the top of 512e3f9, built on the slice views of that commit, ``signoff run
--only slack,electrical`` read setup -4.7 ps at ``beat_msg_offset[21]`` into
the composer's pin, and 50 of 23,794 endpoints missed, all of them beat inputs
into the composer (-98.4 ps in all); the layout tool's ECO had ended at -0.6 ps
at 4 ends. The path from the port: a BUFx6f that hold repair put at the port
(25 ps), then the port buffer, a BUFx4, which drove about 12 fF of wire across
the top's west side to the composer's pin in 58 ps. The tree step keeps port
buffers from repair, so the ECO could not size it.

A trial that stated the late beat input budgets as numbers against the late
clock arrival at the reference register, as the slice's ECO does for its
outputs, read -191 ps at the fast corner in the layout tool: a number holds for
every corner of a mode, and the reference register's arrival at FF is about
half of that at SS. It was not kept.

Fix
---

The top's tree step (flow/cts_sidx_top.tcl) gives each beat input a BUFx12f as
its port buffer before the common step buffers the other inputs (549 ports).

.. list-table:: Results
   :header-rows: 1

   * - Layout
     - Layout tool after the ECO
     - ``signoff run --only slack,electrical``
   * - top of 512e3f9 on the slice views of 512e3f9
     - -0.6 ps, 4 ends
     - setup -4.7 ps (50 endpoints), hold +8.7 ps; the slices' minimum period
       met
   * - the same with the BUFx12f port buffers
     - +0.3 ps
     - setup +1.6 ps, hold +5.8 ps
   * - top of 7343688 on the slice of 2c10c79
     - +0.04 ps
     - setup +6.7 ps, hold +4.9 ps (runs/signoff/sidx_top-7343688-parts.txt)
