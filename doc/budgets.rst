Partition port budgets
======================

Every partition port is registered at both ends. A key leaves the composer
from its key output register of stage 8 and is caught by the crossbar register
of stage 9 in the spine, which drives the slice input register of stage 10. A
slice result leaves from its result register of stage 15 for the reorder
buffer of stage 16. The stages are those of the Option series index
specification (section Pipeline). Each hop across a partition boundary is
therefore one register-to-register path of one core cycle, shared between the
partition that holds one end and the top, which holds the wire and the other
end. The beat port is the exception, since its far end is the feed receive
unit outside the block.

The budgets count from the mean clock arrival at the registers (the
``at_mean_arrival`` helper of the sign-off scripts), so they stay right after
clock tree synthesis. The top feeds each partition's clock pin ahead by that
partition's routed insertion, so that the partition's registers stand within
15 ps of the top's own on estimated wires (Clocking, section Feed of the
partitions).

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
register (the slice's ``req_valid``), which needs a buffer tree.

The shares assume that a port register is clocked at the mean arrival. On the
routed two-lane slice (layout of 5a0f91c) the port registers stood 56 to
63 ps off it, the inputs early and the outputs late, which takes that time
from the partition's share (runs/two-lanes.rst). On the layout of c87571f the
slice's request register ``u_fifo.incoming`` stood about 30 ps ahead of the
mean arrival (runs/port-minimum.rst).

Top wire lengths
----------------

The lengths below are Manhattan distances in the two-lane floorplan
(459.65 x 526.23 um, see Floorplan) between the partition pins and the far
register in the spine. The placer decides where the spine's registers stand,
so each far end is taken where the floorplan and the RTL put it. At the slow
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
   * - composer key lanes, ``key_valid`` to ``key_srow``
     - 8 to 9
     - composer east edge, facing the spine
     - crossbar, west end of the spine
     - 70 um
     - 75 ps
     - 478 ps
   * - composer ``key_beat_*``
     - 2 to the reorder buffer
     - composer east edge
     - descriptor register halfway along the spine
     - 200 um
     - 140 ps
     - 478 ps
   * - composer ``key_credit``
     - crossbar to composer
     - crossbar, west end of the spine
     - composer east edge
     - 70 um
     - 95 ps
     - 428 ps
   * - composer ``beat_hold``, ``beat_retire``
     - sequencer and reorder buffer to composer
     - middle of the spine (the retire pulse from its second register)
     - composer east edge, above the keys
     - 250 um
     - 185 ps
     - 428 ps
   * - composer ``alloc_root_valid``, ``alloc_root_id``, ``alloc_root_last``
     - allocator to composer
     - middle of the spine
     - composer east edge, above the keys
     - 250 um
     - 185 ps
     - 428 ps
   * - composer ``alloc_root_taken``
     - composer to allocator
     - composer east edge, above the keys
     - middle of the spine
     - 250 um
     - 165 ps
     - 478 ps
   * - slice requests, ``req_valid`` to ``req_srow``
     - 9 to 10
     - crossbar
     - slice pins on the spine, slices 1 and 3 farthest
     - 310 um
     - 215 ps
     - 428 ps
   * - slice ``rsp_*``
     - 15 to 16
     - slice pins on the spine, slices 0 and 2 farthest
     - reorder buffer, east end of the spine
     - 290 um
     - 185 ps
     - 478 ps
   * - slice ``req_credit``
     - slice to crossbar
     - slice pins on the spine, slices 1 and 3 farthest
     - crossbar, west end of the spine
     - 350 um
     - 215 ps
     - 478 ps
   * - slice ``alloc_ret_*``
     - slice to allocator
     - slice pins on the spine
     - middle of the spine
     - 200 um
     - 140 ps
     - 478 ps
   * - ``bist_start``, ``bist_clear`` of the slices
     - sequencer to partitions
     - register beside each partition
     - partition pin
     - 50 um
     - 85 ps
     - 428 ps
   * - ``bist_start``, ``bist_clear`` of the composer
     - sequencer to partitions
     - register beside the composer
     - partition pin
     - 50 um
     - 85 ps
     - 380 ps
   * - ``bist_done``, ``bist_fail``, ``bist_ready``, ``bist_idle`` and ``stat_*`` of every partition
     - partitions to sequencer and register block
     - partition pins, the composer's farthest
     - middle of the spine
     - 260 um
     - 170 ps
     - 478 ps

The composer's ``bist_start`` and ``bist_clear`` take 380 ps. At 428 ps its
path from ``bist_clear`` into the ready register missed by 9.4 ps at sign-off,
and on the routed top of 2315f91 these pins were reached at most 271 ps after
the mean arrival.

The inputs that the top drives from its own registers arrive at least 10 ps
after the mean arrival, which both partitions count as the minimum delay of
those inputs (the slice's requests, and every composer input but the beat
port). On the routed top of 2315f91 they reached every slice pin at least
14 ps and every composer pin at least 17 ps after the mean arrival, at the
fast corner. With a minimum of 0 the slice padded each request input with
about 60 ps of hold buffers at SS, which its 428 ps setup budget could not
carry.

Beat port
---------

The beat port enters the composer straight from the west edge, where the top
keeps only a port buffer in its edge strip. The feed receive unit takes 240 ps
outside. On the routed top of 2315f91 the port buffer and the wire to the
composer's pin took 46 ps more, and the beat paths still missed by 32.5 ps,
because the composer's registers are clocked through a branch of their own and
the 5% derates between that branch and the top's reference register come on
top. The composer therefore takes its beat inputs at 340 ps, which leaves it
317.5 ps to reach its beat register. ``beat_ready`` keeps 280 ps on the
composer and 240 ps at the top.

.. list-table:: Beat port budgets
   :header-rows: 1

   * - Port
     - At the top
     - On the composer
   * - ``beat_valid``, ``beat_data``, ``beat_msg_*``
     - 240 ps input delay
     - 340 ps input delay
   * - ``beat_ready``
     - 240 ps output delay
     - 280 ps output delay

Reset and scan
--------------

``rst_n`` is asynchronous at the pin and feeds only the top's core reset
synchronizer, to whose first stage the top bounds it to one core cycle
(677.9 ps). The partitions' ``rst_n`` pins are driven by the top's
``partition_rst_n`` registers on ``clk``. Each partition bounds its own part,
from its ``rst_n`` pin to its synchronizer, to 220 ps. Where the partitions
are timed by their views, the top bounds the path from those registers to the
partition pins to the rest of the cycle, 457.9 ps, and flat timing covers the
whole path as one of ``clk``. Every one of these bounds ignores clock latency,
and the hold check of the ``rst_n`` pin is dropped.

Scan ports are used only in shift, at 5 ns with 150 ps of setup uncertainty.
The top gives its scan ports 2 ns each way, and a partition's scan ports get
2.5 ns, which leaves the partition 2,350 ps inside. The top's wire from the
south edge to a partition pin and its buffers then have the remaining 500 ps.
In the functional and BIST modes the scan ports are false paths.

Drivers and loads
-----------------

Partition inputs are driven by ``BUFx4_ASAP7_75t_R``, the size of the top's
repeaters, and partition outputs carry 5 fF and the library's 320 ps slew
limit. The sign-off configurations of the partitions repeat these budgets as
their port limits.

.. list-table:: Port limits of the partition configurations (func and bist unless named)
   :header-rows: 1

   * - Level
     - Ports
     - Input (min, max)
     - Output (min, max)
   * - composer
     - ``beat_valid``, ``beat_data*``, ``beat_msg_*``
     - 0, 340 ps
     -
   * - composer
     - ``beat_ready``
     -
     - 0, 280 ps
   * - composer
     - inputs ``beat_hold``, ``beat_retire``, ``key_credit*``, ``alloc_root_valid*``, ``alloc_root_id*``, ``alloc_root_last``
     - 10, 428 ps
     -
   * - composer
     - inputs ``bist_start``, ``bist_clear``
     - 10, 380 ps
     -
   * - composer
     - outputs ``key_*``, ``alloc_root_taken*``, ``bist_done``, ``bist_fail``, ``bist_ready``, ``bist_idle``, ``stat_*``
     -
     - 0, 478 ps
   * - composer
     - every other port and mode
     - 10, 280 ps
     - 0, 280 ps
   * - slice
     - inputs ``req_*``
     - 10, 428 ps
     -
   * - slice
     - inputs ``bist_start``, ``bist_clear``
     - 0, 428 ps
     -
   * - slice
     - outputs ``rsp_*``, ``req_credit*``, ``alloc_ret_*``, ``bist_done``, ``bist_fail``, ``bist_ready``, ``stat_*``
     -
     - 0, 478 ps
   * - slice
     - every other port and mode
     - 10, 428 ps
     - 0, 478 ps
   * - both
     - ``scan_*`` (shift only)
     - 0, 2.5 ns
     - 0, 2.5 ns

The catch-all row of each level holds its loosest functional budget, and so
also covers the functional ports in shift and the scan ports in the functional
and BIST modes.

Checks of the budgets
---------------------

Each side of a budget is checked on its own, and only flat timing checks the
two sides together.

.. list-table:: Where the budgets are checked, layouts of 2071759
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - the composer's ports against its limits
     - met (setup +4.7 ps and hold +9.4 ps over the whole composer)
     - ``signoff run signoff/sidx_composer.toml -j 6 --record`` on 64ec95f, the composer's layout of 2071759 (runs/signoff/sidx_composer-whole.txt)
   * - the slice's ports against its limits
     - met (setup +9.6 ps and hold +8.1 ps over the whole slice). The outputs had missed by 0.8 ps on the content of 29f6455, where the output registers stood up to 179 um from their pins (runs/slice-output-registers.rst)
     - ``signoff run signoff/sidx_slice.toml -j 8 --record`` on 46fc37c, the slice's layout of c95c3f4 (runs/signoff/sidx_slice-whole.txt)
   * - the top's side, on the partitions' views
     - met (setup +1.8 ps and hold +9.4 ps). The paths out of slice 3 into the reorder buffer had missed by 4.0 ps until the top's ECO timed the clock feeds to the partitions as sign-off does (runs/top-feed-timing.rst), and the beat inputs into the composer's pins by 4.7 ps behind BUFx4 port buffers (runs/top-beat-buffers.rst)
     - ``signoff run signoff/sidx_top.toml -j 8 --record`` on f3afb54, the layouts of 2071759 (runs/signoff/sidx_top-whole.txt), and ``make handoff`` on the same layouts (readback log)
   * - flat timing across the levels
     - met in func, bist and shift: setup +2.3 ps (``u_composer/u_root_b3_w1.rd_data[27]`` to ``u_composer/g_bank[3].u_bank.word_data[96]``) and hold +18.1 ps at SS, setup +188.1 ps and hold +9.8 ps at FF
     - ``make flat-timing clock-report`` on 2071759 (runs/flat/timing-2071759.txt)

Flat timing counts the top's port budgets from the register that the top's
sign-off and the hand-off constraints take, the top register nearest the mean
arrival at the top's own registers (757.6 ps at SS), the late budgets from its
late arrival as sign-off counts them (0fe5b64, 3f0e44a). Read on the flat
design, the constraints alone would take the mean over every register and a
slice register well ahead of the top's. Counted so on the layouts of 7343688,
the beat inputs had read hold -7.3 ps at SS. Flat timing also times each arc
by its table alone, as sign-off does (runs/flat-timing.rst). The beat inputs
into the composer read setup +5.1 ps at SS.

Before the minimum delay of 10 ps and the composer's beat and BIST control
budgets (609439f), the top missed setup by 32.5 ps at ``beat_data[404]`` into
the composer's pin (layout of 2315f91), and the slice's outputs missed by
3.2 ps at ``rsp_id[4]`` (layout of 5a0f91c, runs/signoff/two-lane-parts.txt).
