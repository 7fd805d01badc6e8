Slice: request decode, grid and the ECO's output budgets
========================================================

The slice's whole run on f383a15 left setup at -15.6 ps (27 endpoints) and
the VDD drop at 1.02%. This round read where the ECO spent its rounds, moved
the request decode behind the input register, took the grid that meets the
drop, and ran the slice to its routed layout on the content of 29f6455.
Sign-off figures are from ``signoff run --only slack,electrical`` and
``--only power,ir`` on that layout (runs/signoff/sidx_slice-29f6455-parts.txt),
not from a whole run.

Where the ECO spent its rounds
------------------------------

Cause. On the routed slice of f383a15 the layout tool's timer read the
outputs worst: ``rsp_id[8]`` at -37.0 ps, where sign-off read +6.0 ps. Sign-off
counts an output's late budget from the late clock arrival at the reference
register (the register nearest the mean arrival), with no reconvergence
credit; the layout tool counts it from the early arrival with that credit,
about 10% of a 430 ps insertion less the credit. Its repair then held the
outputs as the worst ends and gave up on them, and the register paths that
sign-off failed were left as they were (``RSZ-9930``, rounds taken back).

ECO trials on the routed slice of f383a15, each from the same 5_route
database, read by the layout tool's own extraction:

.. list-table::
   :header-rows: 1

   * - ECO setting
     - Result
   * - ``set_opt_config -area_per_period 20``
     - worst -27.6 ps, as before; the outputs stay worst
   * - the same with ``set_effort high``
     - worst -27.6 ps
   * - ``-area_per_period 30 -close_reachable 0``, setup aim 15 ps
     - worst -27.5 ps after one round
   * - ``set_signoff_aim``
     - setup -490 ps and hold -41 ps at the start; stopped, not used
   * - setup false paths to every output during the repair
     - sign-off: register paths -12.6 ps (19 endpoints), but ``rsp_id[3]``
       -60.1 ps, its register sized down behind a 17 fF load; not used
   * - late output budgets counted from the late arrival at the reference
       register (kept, 4ee7c86)
     - the layout tool reads ``rsp_id[8]`` at +12.2 ps against sign-off's
       +6.0 ps, and hold is unchanged

Fix (4ee7c86). The slice's ECO extracts once, takes the reference register as
the constraints do, and states each mode's late output budgets as a number
against that register's late arrival. The early budgets stay as the
constraints give them. The composer's signed-off layout was made without
this, so the setting applies to the slice.

Request decode
--------------

Cause. Of the request inputs, only the decoded bits of the input register
missed (``u_fifo.incoming[0][9]``, ``[6]``, ``[5]``, ``[4]``, ``[2]``, -7.9 ps
at ``req_uid[3]`` in the whole run on f383a15). Their paths carried the
decode (about 56 ps at SS) on top of the port buffer (59 ps) and two hold
buffers (51 ps) that the 10 ps minimum input delay asks for. The flat timing
of f383a15 counts the crossbar's arrival at the slice pins as the slice's
budget does once the derates of the top's clock feed are added (396 ps
after the late arrival at the slice's reference register, and about 30 ps of
feed derate), so the budget was
not loosened.

Fix (0b5d42f). The input register holds the request fields as they arrive,
and the access bits are decoded from its output. The bench passes unchanged
(``--only design,bench``: 17 cycles latency, 1.0003 keys per lane and cycle).

Grid
----

The grid with M5 straps at an eighth of the macro pitch, offset to start
beside each strike macro's right edge (a53913f), is the one that met the drop
on a placement of the old RTL (runs/ir-grid.rst). That placement read setup
-40.5 ps at ``req_type[0]`` into a decoded bit; with the decode behind the
register the layout tool read the routed slice at -3.7 ps before its ECO and
-0.35 to -1.0 ps after it, against -41.6 ps before the ECO of f383a15. The same grid
with the old RTL read -56.1 ps before its ECO and -37.9 ps after it.

Results on the content of 29f6455
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f383a15, whole run
     - 29f6455, parts
   * - setup, register paths
     - -15.6 ps, 27 endpoints
     - met
   * - setup, outputs
     - met
     - -0.8 ps at ``rsp_id[11]`` and one other
   * - hold
     - +4.6 ps
     - +8.9 ps
   * - IR drop VDD / VSS
     - 1.02% / 0.84%
     - 0.57% / 0.55%
   * - power
     - 53.40 mW
     - 52.46 mW
   * - electrical
     - pass
     - pass
   * - placed setup, ideal clocks
     - +9.9 ps (CI on 28cc900)
     - -1.5 ps (check-flow)

Two further ECO settings on the routed slice of 29f6455, read by the layout
tool only (no sign-off run): a setup aim of 15 ps ended at -1.2 ps, and late
output budgets 5 ps tighter ended at -6.0 ps.

Not run on this layout: the slice's whole run, the top's layout on the new
slice views, flat timing, and the gate-level runs. The top's figures in the
README stay those of the layouts of f383a15.
