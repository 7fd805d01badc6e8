Top: first placement on the partition abstracts
===============================================

Cause
-----

The top was placed with the composer and the slices as abstracts written
from their placed databases (LEF, and one Liberty view a corner from
constraints without driving cells). Three things failed or nearly failed.

The scan stitch found 11,508 flip-flops on ``clk`` for the top's own 23 core
chains, 501 a chain against the limit of 400::

    scan stitch: clock clk has 11508 flops for 23 chains, so its chains hold 501 flops, over 400
    FAIL scan chains: 24 chains of 59 to 501 flops over 11567 flops; scan_in[168] holds 501 flops; ...

The register port's held address missed its bound: the read multiplexer of
the register block decodes ``request_addr`` in the cycle that loads
``read_data``::

    Startpoint: u_reg_port.request_addr[2]$_DFFE_PP_
    Endpoint: u_regs.read_data[2]$_DFFE_PP_
                      677.9  677.9   max_delay
                             -70.4   slack (VIOLATED)

``scan_en`` had no side and was placed on the west edge.

Fix
---

The held data of the register port is loaded together with the request level,
and the core reads it only when the request has passed both synchronizer
flops, two core edges after the first flop caught it. Its bound is therefore
two core cycles (1,355.8 ps), and that of the read data into the
``reg_clk`` domain two ``reg_clk`` cycles (8 ns). The synchronizers' first
stages keep one cycle of their destination clock. ``scan_en`` joined the
register port on the south edge.

The chain count is not a layout setting. The top needs at least 29 chains for
its ``clk`` flip-flops and one for ``reg_clk``. A ``TOP_CHAINS`` of 32 in
``sidx_pkg`` gives 200 chains in all, the figure of the interface
description. Until that changes, the stitch makes 501-flop chains and the
floorplan check fails on them.

.. list-table:: Top placement (functional mode, slow corner)
   :header-rows: 1

   * - Figure
     - First placement
     - Placement now
   * - die
     - 450.04 x 497.88 um (aspect 1.106)
     - 450.20 x 514.08 um (aspect 1.142)
   * - worst register port crossing
     - -70.4 ps
     - met
   * - setup WNS, TNS
     - -226.1 ps, -213 ns
     - -363.1 ps, -282 ns
   * - trial global route overflow
     - 0
     - 2,376
   * - longest top scan chain
     - 483
     - 501

The worst paths now lie inside the reorder buffer (``u_rob.head`` to
``u_rob.stage_result``), and the RTL of the top changed between the two
columns. The overflow stands at the top edge of the spine under slice 1, where
the result and request pins of slices 1 and 3 meet the spine's own logic, and
it was not looked at further. The top is placed on abstracts from placed
partitions, so its timing at their pins is an estimate.
