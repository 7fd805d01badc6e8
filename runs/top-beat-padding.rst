Top: padding buffers behind the beat inputs
===========================================

Cause
-----

The layouts were built again from the committed files of fc03ff5 on a new
machine. ``signoff run signoff/sidx_top.toml --only slack`` on them read the
same figures as on the layouts of 8c4a12d: setup -2.2 ps in func and bist at
SS, at 2 of 23,846 endpoints, ``beat_data[86]`` (-2.2 ps) and
``beat_data[179]`` (-2.0 ps) into the composer's pins, and hold +11.0 ps.

Both paths have the same form. At SS in the layout tool, ``beat_data[86]``
runs from the port through two hold buffers (BUFx6f, 22.5 and 22.4 ps) and
its BUFx12f port buffer (28.2 ps) to the composer's pin, whose setup time in
the composer's SS view is 168.0 ps. At FF the same path has 25.8 ps of hold
slack in the layout tool and 28.0 ps in sign-off, so one of the two buffers
was not needed for hold. The padding comes from the route stage's hold
repair, which pads ends that meet hold narrowly on the estimated wires, and
stands between the port and the port buffer.

The ECO's repair did not take the buffers out. The layout tool's own buffer
removal refused 174 of the 186 that the new step below selects, on the path
from a port to a block's pin. The ECO times hold at the partitions' pins with
the clock feeds' late delays scaled by 1.08 (runs/top-feed-timing.rst), and
the capture clock of a hold check takes those late delays. On the routed
layout before the ECO it read ``beat_data[86]``'s hold slack at FF at
22.7 ps, against 25.8 ps without the factor on the final layout and sign-off's
28.0 ps.

Fix
---

The top's ECO (tools/eco_hooks_top.tcl, 969d69d) takes out padding buffers
behind the beat ports before its repair. For each beat port whose setup slack
at SS, in the ECO's timing, is under the 10 ps setup margin, it lists the
hold buffers on the chain from the port, each with its early delay (the
larger of rise and fall) in every scene. It takes them out in order of
delay, the fastest first, while the port's worst hold slack less the delays
taken out stays at or above 10 ps in every scene, which is the repair's hold
margin, so that the repair does not pad the path again. The step removes the
buffers in the database, joins each buffer's loads to its input's net, and
has the layout tool route the joined nets before the repair's rounds.

It took out 186 buffers behind 184 of the top's 549 beat inputs. The ECO's repair then ended with
no end under its setup aim, where it had ended with 2 ends at -3.4 ps. A
second build from the committed file gave the same DEF byte for byte.

.. list-table:: Results
   :header-rows: 1

   * - Layout
     - Layout tool, flow check at stage final
     - ``signoff run --only slack``
   * - top as before (rebuilt from fc03ff5)
     - setup +6.5 ps (on 8c4a12d)
     - setup -2.2 ps (2 endpoints), hold +11.0 ps (``beat_msg_valid[1]``)
   * - padding taken out (969d69d)
     - setup +9.7 ps, hold +10.3 ps
     - setup +4.9 ps (``u_xbar.route[2]`` into ``u_slice1/req_tag[6]``), hold
       +10.8 ps (``beat_msg_valid[1]``); ``beat_data[86]`` setup +13.8 ps and
       hold +21.2 ps

On the new top, equivalence of the final netlist with the RTL
(``make equiv-sidx_top``), the flow check at stage final, the floorplan check,
scan shift on all 200 chains and the four-state reset check on the final
netlists pass.

Whole runs
----------

On the rebuilt partitions, the composer's whole run on fc03ff5 says SIGNOFF
OPEN on its mutants item under its ``tool:`` row, with every figure as on
bd8434c, and the slice's on d54728e says SIGNOFF PASS with its figures of
c88b66e. The top's whole run on d54728e (``signoff run signoff/sidx_top.toml
-j 8 --record``, layout of 969d69d) says SIGNOFF OPEN: 28 checks pass, setup
+4.9 ps, hold +10.8 ps, IR drop VDD 1.55% and VSS 1.36%, 276.23 mW, DRC and
LVS on the merged GDS, and mutants 28 of 30 and 19 of 20. The open item is
levels, which reads the composer's run as OPEN
(runs/signoff/sidx_top-whole-d54728e.txt).

Weaknesses
----------

* The top's setup margin in sign-off is 4.9 ps, on a path from the crossbar
  into slice 1's pin.
* The step takes out padding only behind beat ports that are short of setup.
  The route stage's padding of ends that met hold stays elsewhere, as
  runs/top-feed-timing.rst says.
* The floor is judged in the ECO's timing, which reads hold at the partitions'
  pins some 5 ps under sign-off because of the feed factor, so the beat paths
  keep more hold slack in sign-off than the floor asks for.
