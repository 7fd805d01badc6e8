Top: the clock feeds to the partitions in the ECO
=================================================

Cause
-----

The top's whole run on 2f24c04 (layouts of c95c3f4) read setup -4.0 ps in
func and bist at SS from ``u_slice3/rsp_id[9]`` into
``u_rob.landed_result[54]``, at 3 of 23,846 endpoints. The layout tool read
the same path at +10.2 ps, above the ECO's setup aim of 10 ps, so the ECO left
it. The layouts were built again from the committed files on a new machine
(7eeb86b, same tool versions); the partitions came out with the same figures
and the top with the same miss, so the comparison below is on that rebuild.

Both timers read the path through the partition's SS Liberty view, so the
gap is not in the view. It is in the clock feed from the split beside the
``clk`` port to the partition's ``clk`` pin, seven repeaters about 100 um
apart, which sign-off reads slower:

.. list-table:: Late clock arrivals at SS, func (ps)
   :header-rows: 1

   * - Pin
     - Layout tool (its own extraction)
     - Sign-off (``--only slack``)
   * - ``u_slice3/clk``
     - 346.6
     - 373.6
   * - ``u_composer/clk``
     - 337.4
     - 352.7
   * - ``u_rob.landed_result[54]`` clock pin, minus one period
     - 684.8
     - 696.4

The feed cells' loads read 5 to 10% higher in sign-off (24.6 fF against
26.9 fF on the longest stage), and the stage behind the longest wire 71.2 ps
against 82.3 ps. The partition thus launches 15.4 ps later against the top's
register in sign-off than in the tool, which is the gap between +10.2 and
-4.0 ps. The data path itself agrees to under 1 ps.

The data path holds four hold buffers and a BUFx2 (411 ps at SS from the
partition's pin to the register), though its hold slack at FF after the ECO
was +183.5 ps in every scene. They came from the route stage's hold repair,
which added 4,278 hold buffers for 311 ends that missed hold at global route
(worst -14.2 ps, all in the crossbar); the same path had +72.5 ps of hold at
FF before that repair (a scratch session that repeated the stage's global
route on 4_cts.odb). The layout tool pads ends that meet hold narrowly by
default; why it padded this end is not known. The other near misses of the
run had the same form: ``u_slice3/rsp_id[12]``, ``[13]``, ``[3]`` and
``u_composer/key_srow[9]``, each behind three to five hold buffers.

Fix
---

The top's ECO (tools/eco_hooks_top.tcl, 595d73e) scales the late delays of
the feed cells and nets (``*_clock_feed*``, ``*_clock_level*``, 37 of each) by
1.08 in every mode before its repair. Early delays stay as extracted, so hold
is judged as before. The tool applies the factor to part of each stage only:
its late arrival at ``u_slice3/clk`` moves from 346.6 to 355.6 ps, not to
sign-off's 373.6 ps, and the path above from +10.2 to +1.3 ps, under the aim.
The ECO's repair then sized one of the path's hold buffers down (HB3 to HB1)
and the path reads +64.1 ps without the factor. The partitions' stamps are
unchanged (the make include's setting is private to the top's ECO targets).

.. list-table:: Results on the top of 7eeb86b's partitions
   :header-rows: 1

   * - Layout
     - Layout tool after the ECO (no factor)
     - ``signoff run --only slack,electrical,corners``
   * - ECO as before (7eeb86b)
     - setup +4.8 ps worst, +10.2 ps on the path above; hold +8.8 ps
     - setup -4.0 ps at 3 endpoints, hold +7.3 ps (whole run on 2f24c04)
   * - ECO with the feed factor (595d73e; the DEF is the same byte for
       byte as that of the scratch build that was measured)
     - setup +9.3 ps worst, +64.1 ps on the path above
     - setup +4.2 ps (``u_slice3`` into ``u_rob.landed_result[50]``), hold
       +6.7 ps; electrical and corners pass

Weaknesses
----------

* The top's setup margin in sign-off is 4.2 ps, on another path out of
  ``u_slice3`` through hold buffers of the same route-stage repair.
* The factor is a measured correction for the gap between two extractions,
  not a model of either; a layout whose feeds differ much from these may need
  another.
* The route stage's hold padding of ends that met hold is not cured; curing it
  changes the route stage of every level, which this pass did not do.
