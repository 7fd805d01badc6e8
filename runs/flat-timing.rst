Flat timing and clock report with the top's clock feed
======================================================

``make flat-timing clock-report`` (flow/flat.mk) was run on the top after its
tree (b39defb, on the routed views of the partitions of fae1837) with the
composer's final layout of 004253e and the slice's of fae1837 linked in, each
partition with its extracted parasitics and the top with its placement
estimate, since the top is not routed. The composer linked in is newer than
the view that the top was built against; its ports are the same. The figures
are therefore provisional. Full reports: runs/flat/timing-b39defb.txt and
runs/flat/clock_report-b39defb.txt.

.. list-table:: Mean clock arrival at the registers, slow corner
   :header-rows: 1

   * - Level
     - Layouts of b9578e8, no feed
     - b39defb with the feed
   * - top
     - 480.6 ps
     - 819.6 ps
   * - composer
     - 844.3 ps
     - 786.2 ps
   * - slices
     - 845.3 to 861.5 ps
     - 757.4 to 778.4 ps
   * - skew between the levels' means
     - 380.9 ps
     - 62.2 ps (23.2 ps at the fast corner)

The partitions now stand 33 to 62 ps ahead of the top at the slow corner,
because their routed insertion (about 370 to 390 ps from the pin) falls short
of the 410 ps target that the top's pads were set to.

.. list-table:: Flat timing, worst slack
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - func, SS
     - -212.2 ps (``rst_n`` into a slice's reset synchronizer)
     - +2.6 ps
   * - bist, SS
     - -12.4 ps
     - -184.2 ps (``u_slice1`` ``rsp_tag`` into the reorder buffer)
   * - func, FF
     - +104.3 ps
     - -6.0 ps
   * - bist, FF
     - +158.5 ps
     - -98.0 ps

Open: the hold misses from the slices into the reorder buffer appear in bist
and shift only. On the worst of them the six repeaters of slice 1's clock feed
each drive 1.6 fF and take 18.6 ps, so the slice's clock pin is reached at
137.5 ps, where the tree step, with the wires estimated, put it at 383 ps. The
top's parasitics from its placement estimate seem to miss the wires of the
feed chains, which would make every partition look early; this is not yet
confirmed, and func, read from the same file, holds at +2.6 ps; the setup miss on
``rst_n`` is an input budget of an asynchronous pin timed into a
synchronizer's first stage. Both are listed in signoff/pending until the top
is routed and the run is repeated on its own views.

Two lanes, layouts of f383a15
-----------------------------

``make flat-timing clock-report`` on the routed layouts of f383a15 (the
composer of c87571f, the slice with the SRAM grid reaching the row under its
expiry macros, and the top built on that slice) gives setup -64.8 ps in func
and bist at the slow corner, hold +5.1 ps at SS and +10.1 ps at FF, and shift
met. Full report: runs/flat/timing-f383a15.txt. On the layouts of c87571f the
same run read setup -66.8 ps and hold -7.7 ps at SS (runs/flat/timing-c87571f.txt).
Rebuilt from a clean build folder, the layouts of c87571f gave the same figures
again, to the tenth of a picosecond.

None of the 100 worst setup paths crosses a partition's edge. Every one runs
from the reorder buffer's result registers (``u_rob.res_seq``, ``u_rob.res_id``)
to the top's result outputs, whose budget is 340 ps. In the top's own timing
(the layout tool's extraction of the same layout, with the partitions as
views) ``res_seq[49]`` has +25.6 ps. The 90 ps between the two come from the
point that the output budget counts from. The constraint takes it at a
register near the mean clock arrival. With the partitions as views, that is a
top register, whose clock shares the top's padded trunk (eleven BUFx8 pads,
about 340 ps at SS) with the result registers, so most of the derate on that
trunk falls away as common path. In the flat netlist it is a slice register,
whose clock shares only the split beside the ``clk`` port with the top's
registers, so the derates of both whole paths count. The slices also stand
ahead of the top at SS after routing (table below), which pulls the mean
arrival down by 22 ps, while the feed was levelled to 15 ps on estimated wires
when the tree was built.

.. list-table:: Mean clock arrival at the registers, SS, layouts of f383a15
   :header-rows: 1

   * - Level
     - Mean
     - From the top
   * - top
     - 778.2 ps
     - 0.0 ps
   * - composer
     - 761.6 ps
     - -16.6 ps
   * - slice 0
     - 766.0 ps
     - -12.2 ps
   * - slice 1
     - 731.3 ps
     - -46.9 ps
   * - slice 2
     - 749.6 ps
     - -28.7 ps
   * - slice 3
     - 752.1 ps
     - -26.1 ps
   * - all registers
     - 756.4 ps
     - -21.8 ps

At FF the levels stand within 13 ps of each other, since the feed chains are
long wires and the top's trunk is pad cells, whose delay grows more from FF to
SS. Levelling the feed on extracted wires after routing would take back at
most the 22 ps of the mean. The rest needs the result outputs' budget in the
top's own run to count the derate of the whole trunk. Neither fix is made, and
the miss stays listed (flat-top-setup in signoff/pending).

Budgets counted as sign-off counts them, layouts of 7343688
-----------------------------------------------------------

Cause. Sign-off counts a late port budget from the late clock arrival at the
reference register, with no reconvergence credit (runs/slice-request-decode.rst).
The flat run gave the top's budgets with ``-reference_pin``, which counts an
output's budget from that register's early arrival, about 10% of its 730 ps
insertion earlier at SS; with a slice register as the reference that shares
only the clock split with the result registers, that was most of the -64.8 ps.
flow/flat_design.tcl now states each mode's late budgets on ``clk`` again as
numbers from the late arrival at the flat reference register in the corner of
the session (777.4 ps at SS, ``u_slice0/u_way_b2_w3.wdata[87]``). The early
budgets stay as the constraints give them.

``make flat-timing clock-report`` on the layouts of 7343688 (the slice of
2c10c79, the composer of c87571f, the top with the BUFx12f beat port buffers
of runs/top-beat-buffers.rst), full report runs/flat/timing-7343688.txt:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - func, SS
     - +3.6 ps
     - -7.3 ps (100 worst all from the top's beat inputs into composer registers)
   * - bist, SS
     - -3.9 ps (``u_xbar.g_entry[23].stored[72]`` to ``u_xbar.east[72]``, top registers)
     - -7.3 ps
   * - func and bist, FF
     - +181.3 ps
     - +3.7 ps
   * - shift
     - +84.3 ps at SS
     - as func

Open. The hold misses run from a beat input, whose early budget (0 ps) counts
from the reference register's early arrival (675.7 ps), to composer registers
behind the composer's beat clock gate (789.4 ps): the early and late derates on
two clock paths that share only the split leave some 8 ps short. The BUFx12f
port buffers took about 12 ps out of these paths; the top's own sign-off reads
hold +5.8 ps there on the composer's view. The bist setup miss is a register
path inside the top that the top's whole run meets; the flat run's extraction
and clock paths differ from sign-off's by a few ps. Both stay listed in
signoff/pending (flat-top-setup, flat-top-hold).

That the restated budgets bind was seen on a bad input: with the result
budget of the top's constraints raised from 340 to 600 ps in a scratch
worktree of 14ca1a0, the flat run at SS on the same netlists and parasitics
read setup -230.4 ps in func at ``res_seq[25]``, where the run above read
+3.6 ps (``flow/flat_timing.tcl`` with CORNER=SS, run by hand). The constraint
was put back, and the scratch results were not kept.

Timer settings and the top's reference register, layouts of 7343688
-------------------------------------------------------------------

Cause of the bist setup miss. On ``u_xbar.g_entry[23].stored[72]`` to
``u_xbar.east[72]`` the flat run read -3.9 ps where the top's whole run on
85c1ee0 read +35.0 ps. Timed again with sign-off's Liberty views and its own
parasitics of that run, the path read +35.0 ps; with the flow's parasitics
of the top in their place it read +24.5 ps. The flat run's own timer took the
rest on one arc: ``_34965_`` (OA332x1), C1 falling to Y, 74.1 ps against
52.2 ps. The table gives 49.6 ps there, and the layout tool's timer added
21.0 ps because two inputs of the gate carry one signal and were taken to
switch together. Sign-off times each arc by its table alone. The flat runs
now read a hook file that turns that delay off (tools/timing_hooks.tcl).

Cause of the hold miss. The top's constraints take the register nearest the
mean clock arrival as ``-reference_pin``. In the top's sign-off and in the
hand-off constraints (``make handoff``), where the partitions are macros, that
is a top register, ``u_rob.g_entry[20].g_slot[3].stored_result[0]``, at the
top's mean of 761.8 ps at SS. Read on the flat design, the same constraints
took the mean over every register (726.6 ps) and a slice register, so the
flat run checked the beat inputs against a chip register 35 ps earlier than
the one that was signed off and handed over. flow/flat_design.tcl now takes
the top register nearest the top's own mean for the beat and result ports,
the late budgets as numbers from its late arrival (817.0 ps at SS) and the
early budgets of 0 ps with it as ``-reference_pin``. The scan ports keep the
constraints' reference, since their budgets leave microseconds.

.. list-table:: Flat timing at SS, worst slack, layouts of 7343688
   :header-rows: 1

   * - Timer and reference
     - Setup, func
     - Setup, bist
     - Hold
   * - as before (runs/flat/timing-7343688.txt)
     - +3.6 ps
     - -3.9 ps
     - -7.3 ps (beat inputs into the composer)
   * - tables alone, reference over every register
     - +10.1 ps
     - +10.1 ps
     - -7.3 ps
   * - joint switching counted, the top's reference
     - +3.6 ps
     - -3.9 ps
     - +18.1 ps
   * - tables alone, the top's reference (taken)
     - +7.2 ps (beat inputs into the composer)
     - +7.2 ps
     - +18.1 ps (inside the slices)

The three trials ran by hand on scratch copies of the scripts (flow/flat_timing.tcl
with CORNER=SS). ``make flat-timing clock-report`` on a623713 gives the last
row and, at FF, setup +179.3 ps and hold +7.8 ps, with shift met at both
corners (+84.3 ps and +331.2 ps): runs/flat/timing-a623713.txt. The top's
own sign-off reads setup +7.6 ps and hold +19.3 ps at SS on the same beat
inputs, on the composer's view.

That the restated budgets bind was seen on bad inputs, each in a scratch copy
at SS with the other inputs unchanged: the beat budget raised from 240 to
300 ps read setup -52.8 ps at the beat inputs, and an early beat budget of
-40 ps in place of 0 read hold -16.3 ps there. flow/flat_timing.tcl now also
ends with an error when any scene misses; with the beat budget of 300 ps it
did so (exit status 1, ``flat timing: func_SS setup -52.8 ps, bist_SS setup
-52.8 ps``).

Not covered. Neither sign-off nor flat timing counts the delay of inputs that
switch together; at the OA332x1 above it takes 21 ps, and with it the bist
setup reads -3.9 ps. The flow's parasitics of the top read that path 10.5 ps
slower than sign-off's extraction, so flat setup inside the top stays
pessimistic against sign-off. The result outputs' early budget is stated with
``-reference_pin`` as in the constraints, and the layout tool warns that an
output's early budget then lies above its late one (STA-3438); on
``res_seq[6]`` the flat run reads hold +92.7 ps at SS where sign-off reads
+128.4 ps.
