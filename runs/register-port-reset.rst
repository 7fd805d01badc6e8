Register port across a core reset
=================================

Cause
-----

The register port learned of a core reset only through a two-flop
synchronizer of the raw ``rst_n`` on ``reg_clk``, whose output fell 8 to
12 ns after ``rst_n`` while the core reset acted 1.4 to 2 ns after it. A
pulse of three ``clk`` edges could pass between two ``reg_clk`` edges unseen.
The port completed a request on ``request & acknowledge_sync & core_rst_n``,
so an acknowledge already in its synchronizer when the core reset acted still
completed the request with the value from before the reset. After a short
reset the core's request synchronizer still saw the request, performed the
read again and loaded ``read_data`` while the port was taking it.

The bench had been eased so that this passed: it judged ``reg_ack`` from four
``reg_clk`` edges after ``rst_n`` fell, took an acknowledge up to four
``reg_clk`` periods into the reset as done before it, and read ID across the
reset, which no reset changes.

Fix
---

The top delays its synchronized ``rst_n`` by 21 cycles (``reset_line``,
4d19172). The end of the line resets the top's core logic, and
``partition_rst_n``, two stages earlier, drives the partitions' ``rst_n``
pins, whose own synchronizers take up the two edges, so every level resets at
the 24th edge after ``rst_n`` falls. ``reset_notice`` is high from the third
edge while the reset is anywhere in the line. The register port synchronizes
it on ``reg_clk``, completes no request while it sees it and holds its
acknowledge synchronizer clear, so that only an acknowledge given after the
reset can complete a request held across it. The 21 cycles (14.2 ns) exceed
three ``reg_clk`` periods plus the notice's wire, bounded to one core cycle,
so the port knows of the reset before it acts for ``reg_clk`` periods up to
4.5 ns. An acknowledge already high stays high until ``reg_req`` falls.

The first layout of the top had the notice's bound naming ``reset_notice``,
which matches no register of the netlist (``reset_notice$_DFF_P_``), so the
notice was timed as an ordinary ``clk`` to ``reg_clk`` path and the tree
stage read -838.8 ps on it. The bound names the register by pattern since
024cd36.

Results
-------

The bench follows the core reset from the 24th edge (8a50687) and reads ROOTS
across 19 three-edge and 19 40-edge resets, with ``rst_n`` falling from one
core period ahead of the request to one after ``reg_ack`` would rise, in steps
of a period and 137 ps.

.. list-table:: ``resets`` run
   :header-rows: 1

   * - RTL
     - three-edge resets
     - 40-edge resets
   * - b1fc696 (resets at the third edge, which the new bench does not expect)
     - 13 of 19 return 0 though acknowledged before the edge at which the bench expects the reset
     - 9 of 19 acknowledged while the core reset is in effect
   * - 4d19172 with the latency mends
     - pass: 5 for falls from 4.2 ns after the request, 0 after the reset before that
     - pass

On b1fc696 every run of the new bench fails, since the clear after the
power-on reset ends 21 edges earlier than the new rule allows. The four-state
reset bench judges the top's outputs from the 24th edge (3de88ed) and passes
on the RTL (8 passed, 0 failed).

Not checked: the bench runs with zero delay, so the metastable cases of the
notice and acknowledge synchronizers are covered by the structure that the
sign-off crossings check reads and by the bound on the notice's wire, not by
simulation.
