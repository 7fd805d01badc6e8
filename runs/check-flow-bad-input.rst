Flow check on planted faults
============================

Cause
-----

The flow check (``scripts/check_flow.py``) must fail when the flow's own
reports show a fault that the list of open items does not name, not only pass
on a clean level. Faults were planted in a copy of the placed slice, outside
the build folder, and the timing reports of the three modes and the layout
checks were written again by the flow's report scripts. The list of open items
given to the check held only the slice's placement rows for setup and hold.

1. In the slice's constraints the request pattern ``req_sbank*`` was renamed
   ``req_bank*``, which matches no port.
2. With the constraints restored, the list held the setup row and a row for
   the grid check, but no hold row.
3. In a copy of the placed database the supply pin of one NAND2 was taken off
   its net, and the expiry macro ``u_expiry1.u_ram`` was moved onto
   ``u_expiry0.u_ram``.

Result
------

The renamed pattern was found twice: as a constraint that matches nothing in
every mode, and through the eight request flops that it left untimed::

    FAIL unconstrained: 8 endpoints untimed in every mode, such as u_fifo.incoming[0][0]$_DFF_P_/D, ...
    FAIL sdc: 3 constraints match nothing; func: port 'req_bank*' not found.; bist: ...
    PENDING setup: bist -26.1 ps, func -26.1 ps, shift 165.6 ps (flow-sidx_slice-place-setup: ...)
    sidx_slice place: 2 check(s) failed

The hold miss of the shift mode had no row, and the grid row had no miss under
it::

    FAIL hold: bist 0.4 ps, func 0.4 ps, shift -7.7 ps
    FAIL pending: nothing fails under flow-sidx_slice-place-grid, so its row must go

The damaged database failed the placement and supply checks, while the grid
itself stayed connected::

    FAIL placement: placement failed: Macro_overlap_failures 1 (u_expiry1.u_ram)
    FAIL supply: 1 supply pins without a net _071685_/VDD

The check exited with 1 in each case.

.. list-table:: Flow check of the placed slice
   :header-rows: 1

   * - Check
     - Clean copy
     - Planted fault
   * - unconstrained
     - pass (``rst_n`` to the reset synchronizer is timed by its set_max_delay)
     - fail, 8 endpoints
   * - sdc
     - pass
     - fail, 1 pattern in 3 modes
   * - hold
     - open, -7.7 ps in shift
     - fail without its row
   * - pending
     - pass
     - fail, grid row with nothing under it
   * - placement
     - pass
     - fail, 1 macro overlap
   * - supply
     - pass
     - fail, 1 supply pin without a net

Unchecked
---------

No level is routed yet, so the checks of unrouted nets and router DRC
violations, which read the routed database and the router's report, have not
run on a real or a damaged route. The damaged copies are not kept.

Final stage
-----------

Continuous integration judges each level on its final layout (``6_final``),
where the check also reads the unrouted nets and the router's DRC report of
the ECO stage, falling back to the route stage's report where the ECO did not
route. The reports of the slice's final layout of 4d19172 were copied outside
the build folder and the check was run on the copy with a list of open items
that held only the final stage's setup row (the layout tool reads -2.4 ps at
the slice's ``rsp_id`` outputs there).

1. Unchanged, the copy passed every check but setup, which was pending.
2. A short was written into ``6_eco_drc.rpt`` and one net was reported
   unrouted in ``6_final_checks.txt``::

       FAIL unrouted: 1 signal nets without wires u_fifo.planted_net
       FAIL drc: 1 router DRC violations in 6_eco_drc.rpt
       sidx_slice final: 2 check(s) failed

3. With both DRC reports deleted, the missing route-stage report failed the
   check::

       FAIL reports: missing: .../sidx_slice/5_route_drc.rpt
