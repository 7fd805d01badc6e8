Top: placement of the current RTL on the partition abstracts
============================================================

Cause
-----

The top RTL that followed the first placement was placed again, with the
composer and the slices as the abstracts written from their placed databases
at the time (a copy taken for the run, so that the partitions could go on
being placed). Synthesis gave 45,087 cells and 11,631 flip-flops, with an
estimate of -125.9 ps. The placed top missed by 225.8 ps in the functional
and the BIST mode alike, at 5,266 endpoints.

The worst paths started at the composer's key pins. The crossbar decided in
the cycle in which the keys arrived, from both the fifo window and the
arriving lanes, and the count of series IDs used went on into the
allocator's next state in the middle of the spine::

    184.6  ^ u_composer/key_valid[2] (sidx_composer)
    735.6  v _051281_/Y (AND2x6_ASAP7_75t_SL)        49 loads
    850.0  v u_alloc.read_bank[2]$_DFF_P_/D
    -225.8   slack (VIOLATED)

.. list-table:: Worst path groups
   :header-rows: 1

   * - From
     - To
     - Slack
   * - composer ``key_valid``
     - allocator state, crossbar fifo state and crossbar register
     - -225.8 ps
   * - reorder buffer head
     - head stage (read of the next entry, 32 to 1)
     - -198.1 ps
   * - slice ``rsp_tag``
     - head stage and reorder buffer entries
     - -173.6 ps
   * - crossbar register
     - ``req_*`` pins of slices 1 and 3
     - -164.3 ps
   * - sequencer ``bist_start``
     - slices 1 and 3
     - -71.4 ps

The trial global route ended with 33 gcell edges short of tracks, the
tightest at (128.8, 262.2) um in the crossbar. The pins lay on the sides of
the floorplan description (section Pins), and the register port exceptions of
the constraints matched their flip-flops. The floorplan check failed on the
scan chains only because it then counted 24 chains of the top's own where the
package gives 32 (``--chains 32`` passed, at most 374 flip-flops a chain). It
now takes the count from the package.

Fix
---

The RTL changes and their placement are recorded in
runs/top-spine-timing.rst.

The synthesized netlist had 45,087 cells against the 44,533 reported for the
RTL, and an estimate of -125.9 ps against +5 ps. The difference was not
traced.
