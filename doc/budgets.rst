Partition port budgets
======================

Every partition port is registered at both ends. A key leaves the composer from
its stage 7 register and is caught by the crossbar register of stage 8 in the
spine, which drives the slice input register of stage 9. A slice result leaves
from its stage 14 register for the reorder buffer of stage 15. So each hop
across a partition boundary is one register-to-register path of one core
cycle, shared between the partition that holds one end and the top, which
holds the wire and the other end. The beat port is the exception, since its
far end is the feed receive unit outside the chip.

The budgets count from the mean clock arrival at the registers (the
``at_mean_arrival`` helper of the sign-off scripts), so they stay right after
clock tree synthesis.

Split of a cycle
----------------

A core cycle of 677.9 ps loses 20.4 ps of setup uncertainty, which leaves
657.5 ps for clock-to-output, wire, buffers and setup. Both partitions use the
same split, so that the top sees one rule at every boundary.

.. list-table:: Share of a cycle on each side of a partition port
   :header-rows: 1

   * - Port
     - Partition share
     - SDC delay on the partition port
     - Top share
   * - output, register at the pin
     - 179.5 ps for clock-to-output, the port buffer and the wire to the pin
     - ``set_output_delay`` 478 ps
     - 478 ps for the top's wire, buffers and the setup of its register
   * - input, register at the pin
     - 229.5 ps for the wire from the pin, buffers and setup
     - ``set_input_delay`` 428 ps
     - 428 ps for clock-to-output of the top's register, its wire and buffers

The partition shares cover a register placed within some 20 um of its pin:
about 60 ps of clock-to-output at the slow corner, a port buffer of about
30 ps and 20 ps of wire on the output side, and about 40 ps of setup on the
input side. The input side gets 50 ps more because a pin can fan out to a wide
register (``beat_valid``, the request valid bits), which needs a buffer tree.

Top wire lengths
----------------

The lengths below are Manhattan distances in the floorplan (doc/floorplan.rst)
between the partition pins and the far register in the spine. At the slow
corner a buffered wire on M4 to M7 is taken at 0.5 ps/um, and a register at
60 ps of clock-to-output and 40 ps of setup. Every hop fits its top share.

.. list-table:: Hops across the top
   :header-rows: 1

   * - Ports
     - Stages
     - From
     - To
     - Wire
     - Top needs
     - Top share
   * - composer ``key_*``
     - 7 to 8
     - composer east edge, facing the spine
     - crossbar, west end of the spine
     - 70 um
     - 75 ps
     - 478 ps
   * - composer ``key_beat_*``
     - 2 to reorder buffer
     - composer east edge
     - reorder buffer, east end of the spine
     - 400 um
     - 240 ps
     - 478 ps
   * - composer ``key_credit``, ``beat_hold``, ``beat_retire``
     - crossbar and reorder buffer to composer
     - spine
     - composer east edge
     - 400 um
     - 260 ps
     - 428 ps
   * - composer ``alloc_root_*``
     - allocator to composer and back
     - middle of the spine
     - composer east edge
     - 200 um
     - 160 ps
     - 428 ps
   * - slice ``req_*``
     - 8 to 9
     - crossbar
     - slice pins on the spine, slice 1 and 3 farthest
     - 330 um
     - 225 ps
     - 428 ps
   * - slice ``rsp_*``, ``req_credit``
     - 14 to 15
     - slice pins on the spine, slice 0 and 2 farthest
     - reorder buffer and crossbar
     - 300 um
     - 190 ps
     - 478 ps
   * - slice ``alloc_ret_*``
     - slice to allocator
     - slice pins on the spine
     - middle of the spine
     - 150 um
     - 115 ps
     - 478 ps
   * - ``bist_*`` and ``stat_*`` of every partition
     - register block to partitions and back
     - east end of the spine
     - farthest partition pin (composer)
     - 420 um
     - 270 ps
     - 428 ps (inputs), 478 ps (outputs)

Beat port
---------

The beat port enters the composer straight from the west edge, where the top
keeps only a port buffer in its edge strip. Of the 240 ps that the feed
receive unit takes outside, 40 ps more are given to the top's buffer and the
few microns of wire to the composer's pin, so the composer sees 280 ps on its
``beat_*`` inputs and on ``beat_ready``. That leaves the composer 377.5 ps to
reach its beat register, enough for the buffer tree of ``beat_valid`` over the
512 data bits.

.. list-table:: Beat port budgets
   :header-rows: 1

   * - Port
     - At the top
     - On the composer
   * - ``beat_valid``, ``beat_data``, ``beat_msg_*``
     - 240 ps input delay
     - 280 ps input delay
   * - ``beat_ready``
     - 240 ps output delay
     - 280 ps output delay

Reset and scan
--------------

``rst_n`` is asynchronous at the pin and feeds only reset synchronizers. The
top bounds it to one core cycle (677.9 ps) from its pin to every first
synchronizer stage, and each partition bounds its own part, from its
``rst_n`` pin, to 220 ps, which leaves the top some 450 ps for a buffered wire
of up to 500 um from the south edge.

Scan ports are used only in shift, at 5 ns. The top gives its ports 2 ns each
way, and a partition's scan ports get 2.5 ns, since the top's wire from the
south edge to a partition pin and its buffers take at most 0.5 ns of the
remaining 3 ns. In the functional and BIST modes the scan ports are false
paths.

Drivers and loads
-----------------

Partition inputs are driven by ``BUFx4_ASAP7_75t_R``, the size of the top's
repeaters, and partition outputs carry 5 fF. The sign-off configurations of
the partitions repeat these budgets as their port limits.

.. list-table:: Port limits of the partition configurations
   :header-rows: 1

   * - Level
     - Ports
     - Input (min, max)
     - Output (min, max)
   * - composer
     - ``beat_valid``, ``beat_data*``, ``beat_msg_*``, ``beat_ready``
     - 0, 280 ps
     - 0, 280 ps
   * - composer
     - ``key_*``, ``alloc_*``, ``beat_hold``, ``beat_retire``, ``bist_*``, ``stat_*``
     - 0, 428 ps
     - 0, 478 ps
   * - slice
     - ``req_*``, ``rsp_*``, ``alloc_*``, ``bist_*``, ``stat_*``
     - 0, 428 ps
     - 0, 478 ps
   * - both
     - ``scan_*`` (shift only)
     - 0, 2.5 ns
     - 0, 2.5 ns
