Flat timing on bad inputs
=========================

Cause
-----

The flat timing must stop when one of its inputs is wrong, not report
figures from a design that was read only in part. Each fault below was
planted alone in the build folder and taken out again. The other inputs were
the top's clock tree stage (``4_cts``) and the partitions' final layouts.
The run was ``make -f Makefile -f flow/flat.mk flat-timing``, or the clock
report of one corner for the last fault.

1. The composer's SPEF was copied over the slice's.
2. The composer's SPEF was written from its earlier route, whose netlist
   came from the RTL before the current one.
3. The slice's final database was moved away and its SPEF deleted.
4. In the top's constraints, ``reg_rst_n`` was renamed ``reg_rst_nx`` in the
   exception that drops its hold check.

Result
------

Every run stopped with exit 2 from make and left no report behind. The
layout tool's lines are in ``tools/logs/flat-bad-input.txt``.

.. list-table:: Faults and where the run stopped
   :header-rows: 1

   * - Fault
     - Stopped at
     - Message
   * - SPEF of another level
     - the name in the SPEF header, before any SPEF is read
     - ``build/flat/sidx_slice_6_final.spef was written from 'sidx_composer', not from sidx_slice``
   * - SPEF of an earlier layout of the same level
     - the count of drivers without parasitics, before the constraints are read
     - ``u_composer lists 13157 drivers without parasitics``
   * - missing database
     - the SPEF rule
     - ``build/sidx_slice/6_final.odb is missing``
   * - constraint that matches nothing
     - the log check after the session
     - ``build/flat/clock_SS.txt: names above match nothing``

The limit on timed drivers without parasitics (10) was met once before these
faults were planted. The first run on the clocked top stopped with 558 such
drivers in the top: ``scan_en``, its buffer tree and the tie cells. The
placement estimate leaves them out because every mode holds them constant,
so the check now counts only drivers that some mode times. With all inputs
sound it counts none at either corner.

The SPEF name check and the log check were tried only on the faults above. A
SPEF of the right level and layout but with a few nets cut out, which would
fall under the limit of 10, was not tried.
