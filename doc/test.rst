BIST and scan
=============

The index is tested by memory BIST on all 88 SRAM macros and by full scan of
its flip-flops. BIST is started from the register port and runs at the core
clock in the bist mode. Scan shifts 200 chains at 5 ns in the shift mode, with
``scan_en`` high. The structure, the March and the cycle counts below are read
from the RTL of 165c6c2 (``LANES`` = 2), whose BIST and scan logic is that of
a1abab6, and the chains from the flow scripts. A figure taken from a run names
that run.

Memory BIST
-----------

Controllers
~~~~~~~~~~~

The requirements ask for one BIST controller per partition. Each partition
has one as seen from the top, with one start input (``bist_start``) and one
done and one fail output (``bist_done``, ``bist_fail``). Inside, the
controller drives more than one March sequencer, all started by the same
pulse. Every sequencer tests the macros named in the table below, on every
row and every bit.

.. list-table:: March sequencers
   :header-rows: 1

   * - Partition
     - Sequencer
     - Macros
     - Rows x bits
     - Operations
   * - composer
     - ``g_bist[b].u_bist`` (``sidx_bist_march``), one per root bank ``b``
     - the two ways of its bank, ``u_root_b<b>_w0`` and ``u_root_b<b>_w1`` (``fakeram_256x64``)
     - 256 x 64
     - 2,560
   * - slice
     - ``u_strike_bist`` (``sidx_slice_bist``)
     - the 16 strike macros ``u_strike_b<bank>_w<way>`` (``fakeram_256x128``)
     - 256 x 128
     - 2,560
   * - slice
     - ``u_expiry_bist`` (``sidx_slice_bist``)
     - the 4 expiry macros ``u_expiry<m>`` (``fakeram7_64x256``)
     - 64 x 256
     - 640

The composer's four sequencers are the same module with the same depth, so
they run in step and end together. One sequencer a bank keeps the BIST wires
of each macro pair local in the composer's tall outline.

The slice runs two sequencers because its two kinds of macro differ in depth
and width. A sequencer's address runs over the rows of its own macros, and its
descending elements start at the last row. A single 256-row sequencer would
reach every row of a 64-row expiry macro four times in each element and read
back the element's own earlier writes as failures. The two sequencers start
together and run side by side. The expiry sequencer ends after 640 operations
and the strike sequencer after 2,560. The slice's done output rises when both are done, and its fail output
is set when either has failed.

Every partition registers the start at its pin and registers done and fail
again at its pins. The controller's done and fail are cleared by the start
and by a core reset, and fail stays set once a miscompare is seen.

.. list-table:: BIST and clear ports of a partition
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``bist_mode``
     - in
     - selects the BIST side of every SRAM multiplexer, held by the top for the whole March
   * - ``bist_start``
     - in
     - a one-cycle pulse that starts every sequencer of the partition
   * - ``bist_done``
     - out
     - every sequencer of the partition has finished, until the next start or a core reset
   * - ``bist_fail``
     - out
     - a sequencer has seen a miscompare, until the next start or a core reset
   * - ``bist_clear``
     - in
     - a one-cycle pulse that clears the tables, sent after a BIST run and on CLEAR
   * - ``bist_ready``
     - out
     - the tables are clear, low from a core reset, a clear pulse or ``bist_mode`` until the clear is done
   * - ``bist_idle``
     - out
     - composer only, nothing in flight, one of the drain conditions before ``bist_mode`` is set

A partition clears its tables by itself after a core reset. The top reads
``bist_ready`` of every partition, waits until each has been low and is high
again, and only then accepts beats.

March C-
~~~~~~~~

Every sequencer runs March C- with a solid background, every bit 0 or every
bit 1. One operation is issued a cycle, so a row of a paired element takes two
cycles, its read and then its write. Up runs from row 0 to the last row, and
down from the last row to row 0.

.. list-table:: Elements
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

That is 10 operations a row, 2,560 cycles for a 256-row macro and 640 for a
64-row macro. All 88 macros run in parallel, so the March of every partition
takes 2,560 cycles.

The sequencer drives the BIST side of each macro's multiplexer in the SRAM
wrapper, and the row comes back through the wrapper's read register two
cycles after the sequencer's operation register. The composer compares the
whole word with all zeros or all ones and registers the miscompare of each
macro. The slice first reduces each 64 bits of a word in a register beside the
macro and compares the word a cycle later. The sequencer's fail is the OR of
its macros' miscompares, held until the next start.

In the slice every macro has operation registers of its own, so that no
flip-flop drives the pins of more than one macro, and one data flip-flop
drives a group of 32 neighbouring data pins. In the composer the two macros
of a bank share the registers of their sequencer.

A write enable stuck high on the BIST side is not detected, because the read
operations also drive the background that they expect and the macro returns
the row as it was before the write (Testbench, section Known misses).

Running BIST from the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run is started by writing 1 to CONTROL bit 0 (BIST_START). The register
fields are given in the Option series index interface (section Registers).
The run goes as follows:

#. The top raises STATUS.BIST_BUSY and drops STATUS.READY, clears
   STATUS.BIST_DONE and the fail bits, and holds ``beat_ready`` low.
#. Beats accepted before that complete normally. The top waits until the
   reorder buffer, the crossbar and the composer have held nothing in flight
   for 16 cycles.
#. It sets ``bist_mode`` on every partition, waits eight cycles, and pulses
   ``bist_start``.
#. When every partition reports done, it drops ``bist_mode`` and sets
   STATUS.BIST_DONE with the fail bits.
#. Eight cycles later it raises STATUS.CLEAR_BUSY and clears the tables, the
   allocator, the reorder buffer and the crossbar.
#. When every partition reports its clear done, it drops STATUS.BIST_BUSY and
   STATUS.CLEAR_BUSY, raises STATUS.READY and accepts beats again.

The top ignores done and fail for the first 16 cycles after the start, since
a partition may still show the result of the last run until the start reaches
it. A BIST start or a clear written during a run is ignored. Writing CLEAR
together with BIST_START starts a BIST run, which clears at its end anyway.

.. list-table:: STATUS bits of a BIST run
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 2
     - BIST_BUSY
     - from the write until beats are accepted again, the clear included
   * - 3
     - BIST_DONE
     - the March has ended in every partition, and the bit stays set until the next BIST start or core reset
   * - 4
     - BIST_FAIL
     - OR of bits 9:5
   * - 5
     - composer
     - a root macro failed
   * - 6
     - slice 0
     - a strike or expiry macro of ``u_slice0`` failed
   * - 7
     - slice 1
     - a strike or expiry macro of ``u_slice1`` failed
   * - 8
     - slice 2
     - a strike or expiry macro of ``u_slice2`` failed
   * - 9
     - slice 3
     - a strike or expiry macro of ``u_slice3`` failed

A fail bit names the partition, not the macro. Within a partition the
miscompares of all macros, and in the slice those of both sequencers, are
joined into one fail, and the register port shows no more.

Cycle count
~~~~~~~~~~~

The table counts core clock edges from the edge at which the core takes the
CONTROL write (edge 0), with nothing in flight at that edge. Traffic in flight
lengthens the drain, and every later edge moves by the same amount.

.. list-table:: Edges of a BIST run
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - STATUS.BIST_BUSY set, STATUS.READY cleared
   * - 2
     - ``beat_ready`` low (the last beat can be accepted at this edge)
   * - 17
     - ``bist_mode`` high, after 16 cycles with nothing in flight
   * - 25
     - start pulse from the top's sequencer
   * - 28
     - every March sequencer running
   * - 668
     - expiry sequencers end (640 operations)
   * - 2,588
     - root and strike sequencers end (2,560 operations)
   * - 2,594
     - the last done at a partition pin (the slices, the composer's at 2,593)
   * - 2,596
     - STATUS.BIST_DONE and the fail bits set, ``bist_mode`` low
   * - 2,604
     - STATUS.CLEAR_BUSY set
   * - 2,608 to 2,864
     - table clear, one row of every macro a cycle (256 cycles)
   * - 2,867
     - STATUS.READY set, STATUS.BIST_BUSY and STATUS.CLEAR_BUSY cleared
   * - 2,868
     - ``beat_ready`` high

A run with nothing in flight therefore takes 2,869 cycles (1.945 us at
677.9 ps) from the write to the first beat accepted after it, of which 2,560
are the March itself.

One gate at each macro input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input pin other than the clock is driven by a register through
exactly one logic gate, the BIST multiplexer in the SRAM wrapper. Buffers,
hold buffers and inverter pairs may stand on that path, and an inverter
straight after a flip-flop counts as that flip-flop's true output, since the
scan flip-flops have only QN. Synthesis builds the three wrappers as kept
modules, so that each multiplexer bit stays one gate. The functional side of
the multiplexer is timed in the func mode and the BIST side in the bist mode.

.. list-table:: SRAM inputs held to the rule
   :header-rows: 1

   * - Level
     - Macros
     - Inputs a macro (enable, write enable, address, data)
     - Inputs
   * - slice
     - 16 strike, 4 expiry
     - 1 + 1 + 8 + 128 = 138, 1 + 1 + 6 + 256 = 264
     - 3,264
   * - composer
     - 8 root
     - 1 + 1 + 8 + 64 = 74
     - 592

The ``one gate`` check of scripts/check_floorplan.py holds each partition's
DEF to the rule. From every SRAM input it walks back through buffers and
inverters to the first gate, which must not be a flip-flop, and requires each
input of that gate to come, through buffers alone, from a flip-flop, a tie
cell or a port (``bist_mode`` is a port of the partition). ``make
check-LEVEL`` runs it on the placed DEF in continuous integration, and ``make
signoff`` runs it on each routed ``6_final.def``. The check was seen to fail
on the first placed slice, where 3,258 of its 3,264 inputs stood behind two to
four gates (runs/slice-one-gate.rst). From the clock tree on, the layout flow
keeps the gate in front of each SRAM input from repair (Clocking, section
Repair after the tree). On the routed layouts of 2071759 the check found each
of the 3,264 slice inputs and the 592 composer inputs behind exactly one gate
(scripts/check_floorplan.py on each ``6_final.def``).

Scan
----

Chains
~~~~~~

Every flip-flop is a scan flip-flop on a chain of at most 400 flip-flops. A
chain stays within one partition and one clock domain and never ends on the
first stage of a synchronizer. Each level stitches its own chains, and the top
passes the partitions' chains through to its ports.

.. list-table:: Chains at two lanes
   :header-rows: 1

   * - Level
     - Chains
     - Top ports ``scan_in`` and ``scan_out``
     - Clock
     - Flip-flops
     - Flip-flops a chain
   * - composer
     - 40 (``COMPOSER_CHAINS``)
     - 0 to 39
     - ``clk``
     - 12,720
     - 318
   * - slice ``n``
     - 32 (``SLICE_CHAINS``)
     - ``40 + 32*n`` to ``71 + 32*n``
     - ``clk``
     - 11,556
     - 362, the last 334
   * - top
     - 31 of its 32 (``TOP_CHAINS``)
     - 168 to 198
     - ``clk``
     - 11,248
     - 363, the last 358
   * - top
     - the last of its 32
     - 199
     - ``reg_clk``
     - 58
     - 58

The chains of one clock are cut from one ordering of its flip-flops, so every
chain but the last holds the flip-flop count divided by the chains and
rounded up, and the last holds the rest. The flip-flop counts are those of
the clock report on the routed layouts of 2071759 (``make flat-timing
clock-report`` on 2071759, runs/flat/timing-2071759.txt), which counts the rising-edge
registers of each level and leaves out clock gates and macros. The lengths are
computed from those counts by this rule. On the same layouts the floorplan
check found these lengths in each level's ``6_final.def`` (Floorplan, section
Checks), and the shift simulation traced 40, 32 and 200 chains from the
composer's, the slice's and the top's final netlists. Neither report is kept
in a run record.

Shift clock and modes
~~~~~~~~~~~~~~~~~~~~~

In the shift mode every clock runs at 5 ns (200 MHz), ``clk`` and
``reg_clk`` alike, and ``scan_en`` is high. Shift uses the same clock trees
as the functional modes (Clocking). ``scan_en`` opens every clock gate
through its test enable and holds every synchronized reset inactive, so that
a shift neither stops at a gated register nor resets one. The top's scan
ports carry 2 ns of the shift cycle on each side and a partition's 2.5 ns
(Partition port budgets, section Reset and scan). In the func and bist modes
the scan ports are false paths.

The scan outputs are defined only while ``scan_en`` is high, because the last
flip-flop of a chain has no reset. The scan ports stand in the RTL of every
level with their outputs tied low, and stitching replaces each tie with the
chain's last flip-flop.

Scan enable
~~~~~~~~~~~

``scan_en`` is constant in every mode, so it is not built as a clock. Its
tree comes from the slew and capacitance repair at placement, which runs with
the case analysis on ``scan_en`` and ``bist_mode`` lifted (Clocking, section
Scan enable and BIST mode). Sign-off holds the tree to the 320 ps slew limit.

Swap and stitch
~~~~~~~~~~~~~~~

flow/scan_swap.tcl runs in the floorplan stage. It replaces every
``DFFHQNx1`` to ``DFFHQNx3`` (RVT or SLVT) with the ``SDFHx1`` to ``SDFHx3``
of the same size and threshold, keeps its connections and ties its SE pin to
``scan_en``. Any other flip-flop stops the flow, and synthesis leaves only
these three.

flow/scan_stitch.tcl runs after global placement. It groups the scan
flip-flops by the clock port that reaches their clock pin through buffers,
inverters and clock gates, and orders each group in a serpentine over columns
20 um wide. The order is cut into the chains of that clock. A chain whose last
flip-flop is a synchronizer's first stage has that flip-flop moved to its
front. Each SI pin is connected to the QN of the flip-flop before it, and the
chain's scan output takes its last flip-flop. A chain over 400 flip-flops is
reported, and the floorplan check then fails the level. At the top, the scan
inputs that no partition takes are the top's own, and the last of them holds
the ``reg_clk`` flip-flops.

The ``scan chains`` check of scripts/check_floorplan.py follows every chain
from ``scan_in[i]`` through SI and QN pins, buffers and inverters to
``scan_out[i]``. It fails a chain of more than 400 flip-flops, a chain that
mixes clocks or ends on a synchronizer's first stage, a flip-flop on two
chains or on none, and a flip-flop without a scan input. It was seen to fail
on a damaged copy of the placed slice (runs/check-floorplan-bad-input.rst).

Gate-level runs
---------------

Three gate-level simulations check the netlists of the layout (tools/sim.mk).
Each takes the netlist of stage ``SIM_STAGE`` (``3_place`` unless given), runs
at zero delay on the kit's cells and the macros' models, and passes only on
exit 0 with a closing line of no failures. At the top the top's netlist is
read with the composer's and the slice's netlists of the same stage, so every
run reaches through the partitions. ``make signoff`` runs all three on the
final netlists (``SIM_STAGE=6_final``).

.. list-table:: Gate-level runs
   :header-rows: 1

   * - Target
     - Netlists
     - Checks
   * - ``make scan-sim-LEVEL``
     - the level, for each of the three levels
     - every chain shifts its own input sequence through, with the traced length and inversion, and no flip-flop is on no chain
   * - ``make xreset-LEVEL``
     - the level, for each of the three levels
     - no control output is unknown once the reset has taken effect, every data output is known while its valid is high, and the level's ready rises after the release
   * - ``make bist-sim``
     - the top with its partitions
     - a BIST run from the register port passes on all 88 macros, and a stuck bit in one macro is flagged at that macro and in its partition's fail bit alone

Shift simulation
~~~~~~~~~~~~~~~~

``make scan-sim-LEVEL`` first traces every chain of the netlist with
scripts/trace_scan_chains.py, which gives the length and the inversion of
each chain and the flip-flops on no chain. The bench tb/scan/sidx_scan_tb.sv
then holds ``scan_en`` high and ``rst_n`` inactive, runs the clock at 5 ns (at
the top ``reg_clk`` is driven from the same clock), and shifts a distinct
pseudo-random sequence into every chain for twice the longest chain plus 64
cycles. A chain passes when its scan output repeats its own input sequence
after exactly the traced number of flip-flops, with the traced inversion, and
fails otherwise, also when it carries another chain's sequence. A flip-flop
on no chain fails the run. Hold between flip-flops is left to static timing
in the shift mode, since the netlists run with zero delay.

Four-state reset
~~~~~~~~~~~~~~~~

``make xreset-LEVEL`` runs tb/xreset/sidx_xreset_tb.sv with every register
unknown at time 0 and the clocks running (``clk`` at 677.9 ps, and at the top
``reg_clk`` at 4 ns). Both resets are held low from the start with the
inputs idle and ``scan_en`` low, for 64 core edges after the reset has taken
effect, then released, and the run goes on for 1,200 edges. From the edge at
which the reset takes effect (the 24th at the top, the third in a partition
alone), the bench samples every output at each falling edge. The handshakes, valids, credits, BIST status and counter events
must never be unknown, and a data output may be unknown only while its valid
is low (a scan output while ``scan_en`` is low). The level's ready
(``beat_ready``, or ``bist_ready`` of the slice) must rise after the release.
At the top ``reg_ack`` and ``reg_rdata`` are held to the same rule from the
third ``reg_clk`` edge.

BIST at gate level
~~~~~~~~~~~~~~~~~~

``make bist-sim`` runs tb/bist/sidx_bist_tb.sv on the top with its partitions.
tb/bist/bist_macros.py finds the 88 macros in the netlists and puts a watch on
the pins of each. After the reset the bench reads ID and STATUS, then starts
four runs by writing BIST_START through the register port. The first is a
clean run, and the others have a stuck bit in a strike macro
(``u_slice2.u_strike_b3_w1``), a root macro (``u_composer.u_root_b1_w0``) and
an expiry macro (``u_slice1.u_expiry3``) in turn. For every run it polls
STATUS until READY and requires CLEAR_BUSY to have been seen high, STATUS to
read READY and BIST_DONE with BIST_FAIL and the partition's fail bit exactly
when a bit was planted, and every macro to have seen the whole March at its
pins (10 operations a row) with no pin error. A macro with a planted bit must
read it wrong and raise its compare flag, and every other macro must read
nothing wrong and leave its flag low. ``BIST_SIM_ARGS=+every_macro`` adds a
run with a stuck bit in each macro in turn, and ``+plant_unexpected=INSTANCE``
plants a bit that the clean run does not expect, which must fail.

Runs behind this document
-------------------------

The last gate-level runs were made on the final netlists of the layouts of
2071759 (``6_final.v`` of each level): the composer and the top laid out
again for the stash hold, and the slice's netlist that of c95c3f4, whose
scan and reset runs on 595d73e stand.

.. list-table:: Gate-level runs on the netlists of 2071759
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - ``make scan-sim-LEVEL SIM_STAGE=6_final``
     - composer
     - 40 chains, passed
   * - ``make scan-sim-LEVEL SIM_STAGE=6_final``
     - slice
     - 32 chains, passed
   * - ``make scan-sim-LEVEL SIM_STAGE=6_final``
     - top
     - 200 chains, passed
   * - ``make xreset-LEVEL SIM_STAGE=6_final``
     - composer, slice, top
     - passed, the top judged from the 24th edge
   * - ``make bist-sim SIM_STAGE=6_final``
     - top with its partitions
     - all 88 macros, 367 checks passed, 0 failed

Their logs are not kept in a run record, and the project's status gives these
results (Option series index, section Open items). The whole sign-off runs of
the slice on 46fc37c and of the composer on 64ec95f passed their bench,
which includes ``+test=bist``, and their gate-level bench runs
(runs/signoff/sidx_composer-whole.txt, runs/signoff/sidx_slice-whole.txt).
The top's whole run on f3afb54 passed its bench and gate-level bench runs
on the layouts of 2071759 (runs/signoff/sidx_top-whole.txt).
