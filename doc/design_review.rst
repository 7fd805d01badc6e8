Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added cases
S1 to S3, and a reading of the committed reports, pictures and scripts after
the first full pass added C1 to C6. Directed runs on the design signed off at
8d98aa2 added H1 and H2. Each row gives the failing case, its
severity, the fix now in the specification and the bench run (``+test=NAME``),
model or flow run that checks it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Checked by
   * - R1
     - Each beat reserved entries in every per-bank queue it might reach, so with
       credit loops of 5 to 12 cycles and 8-entry queues a beat was accepted only
       every 2 to 6 cycles, about 0.2 keys per lane per cycle.
     - serious
     - Messages wait at three points only, each an in-order FIFO bypassed when
       empty and sized for its own credit loop. The beat port takes credits from
       the beat FIFO and the reorder buffer.
     - ``workload`` (keys_per_lane_cycle), ``one_bank``
   * - R2
     - One definition was in flight at a time. A beat of two series definitions and
       two lookups waited about 11 cycles for the allocator, so it left after 26
       cycles, and a burst ran at 0.02 definitions a cycle.
     - serious
     - Definitions flow like lookups. Underlying IDs come from a queue of
       reserved IDs in the composer, and series IDs are attached at the crossbar and
       returned by the slice when unused.
     - ``forwarding`` (latency bound on definition bursts), ``full``
   * - R3
     - With one hash for bank and row, 1,024 roots in 1,024 buckets of two left
       about 106 roots without a place.
     - serious
     - A row hash per way, a stash of ``12 + 6 * LANES`` (24 at two lanes), and
       a cuckoo-walk relocation engine of up to 16 steps, sized by
       model/root_fill.py and the hold level.
     - ``roots``
   * - R4
     - An insert's bypass entry was dropped when its write landed, but a
       same-key lookup two cycles behind had read the old row and compared later,
       so it missed.
     - serious
     - A bypass entry stays until its write has landed and every read issued
       before the landing has compared.
     - ``forwarding``, model/slice_pipe.m
   * - R5
     - The stage table did not count the macro's own input register, so the
       planned 15 stages were really 17.
     - serious
     - The SRAM access is a stage, extraction is one stage, the root hash shares
       the issue stage, and a complete head beat passes straight to the output
       register. The composer's compare and insert decision take two stages, so
       a conflict-free message takes 16 stages and 16 edges (Option series
       index specification, section Pipeline). At two lanes a beat of three or
       four messages issues over two cycles and takes 17 edges, the limit.
     - ``workload``, whose latency_cycles is the largest latency of its
       window. It reads 17 in the whole runs of the composer on 0a0a0a9 and
       of the slice on fee4acc, on the layouts of c95c3f4
       (runs/signoff/sidx_composer-whole.txt,
       runs/signoff/sidx_slice-whole.txt).
   * - R6
     - Correct-and-replay looped on a stuck bit while holding its bank, and a
       single soft error took 18 cycles or more.
     - serious
     - Correction in line at a fixed stage. The write-back runs off the message
       path and is dropped if the row was written since its read.
     - ``errors``
   * - R7
     - After a BIST run the allocator was not reset, so a reload of 1,000 roots
       accepted 24, and a BIST start could switch the SRAMs under live traffic.
     - serious
     - A BIST start holds the beat port, drains the reorder buffer and the
       composer, then sets ``bist_mode``. The clear after BIST also resets the
       allocator, stash and bypasses.
     - ``bist``
   * - R8
     - ``clk`` and ``rst_n`` on the west edge could not cross the composer, since
       the top routes only vertical M7 over a partition.
     - serious
     - Both enter from the south edge at the channel between composer and
       slices, and a strip of top area along the die edges holds the port buffers.
     - top floorplan check and global route
   * - R9
     - Placeholder SRAM power of 4 mW a macro and one feed point a bump at 50 um
       gave about 5.7% drop against the top's 2.0% share.
     - serious
     - The SRAM power is the per-macro estimate of the locked limits, 0.7 mW
       for ``fakeram_256x64``, 1.1 mW for ``fakeram_256x128`` and 1.0 mW for
       ``fakeram7_64x256``, and the build's copies of the macros' typical views
       carry no power tables (scripts/strip_sram_power.py). The top is fed from
       a bump every 40 um along each M9 strap, taken as three feed points under
       a 16 um pad, with the straps of each net 40 um apart
       (scripts/gen_power_sources.py writes signoff/sidx_top.power.toml).
     - sign-off power and ir at every level. On the layouts of c95c3f4 the
       composer passed its 1.0% share (VDD 0.51%, VSS 0.51%) in its whole run
       on 0a0a0a9, where it had read VDD 1.07% and VSS 1.03% before its first
       M5 strap was moved beside the macro column (c95c3f4), and reads VDD
       0.72% and VSS 0.57% on its layout of 2071759 (whole run on 64ec95f), and the slice
       reads VDD 0.78% and VSS 0.76% in its whole run on fee4acc. The top
       reads VDD 1.55% and VSS 1.36% against its 2.0% share in its whole run
       on f3afb54, on the layouts of 2071759 (runs/signoff/sidx_top-whole.txt).
   * - R10
     - With ``LANES`` below 4 a beat could not leave on four lanes in one cycle.
     - minor
     - Four result lanes always, one per slot. The composer issues at most
       ``LANES`` messages a cycle.
     - bench at the chosen ``LANES``
   * - R11
     - An exact one-gate rule at SRAM inputs left no room for hold repair (about
       40 ps against 58 ps needed at the fast corner).
     - minor
     - The rule counts logic gates, and buffers and delay cells may be added.
     - floorplan and netlist check (one-gate rule)
   * - R12
     - A correction write-back could erase an insert into the same row.
     - minor
     - Part of R6: the write-back is dropped if the row was written since.
     - ``errors``, ``forwarding``, model/slice_pipe.m
   * - R13
     - The catch-all port budget timed ``scan_out`` at 2 ns against the 677.9 ps
       clock in ``func`` and ``bist``.
     - minor
     - False paths with reasons on the scan ports in those modes, which observe
       them only in shift.
     - sign-off sdc, constrained and exceptions checks
   * - R14
     - A slice outline of 195 x 195 um could not hold two rows of strike macros
       and the expiry row.
     - minor
     - Outlines derived from trial synthesis (Floorplan, section Sizing).
     - floorplan check at the first placement
   * - S1
     - A relocation write and a definition in flight could each take the same
       empty slot, since N's read sampled the slot before the engine wrote V into
       it, so one of the two roots was overwritten and lost for good.
     - serious
     - Relocation writes enter the composer's bypass under the inserts' rule,
       and every insert and relocation step decides on its read merged with the
       bypass.
     - model/composer_pipe.m, ``roots``
   * - S2
     - At start of day about 61 of 1,024 new roots find both slots taken. With
       relocation limited to bank cycles that messages leave free, the stash of
       16 filled and about 45 roots were refused although the table had room.
     - serious
     - While a walk is under way and the stash roots and the root definitions
       that may still take an entry reach the level ``STASH_DEPTH - LANES + 1``
       (23 at two lanes), the issue stage holds root definitions and gives the
       engine the bank it tries in each cycle.
     - ``roots``, model/composer_pipe.m
   * - S3
     - The top's IR-drop check had no stated source for the SRAM current. The
       partition limits add 92.0 mW of SRAM estimates, the top's none, so the
       2.0% check could pass on a grid never loaded with it.
     - serious
     - The top's sign-off configuration names each partition's own whole-run
       report (``build/signoff-run/LEVEL/report.json``), whose power holds that
       partition's SRAM estimates, and counts each slice at the power of the
       slice's whole run on the same GDS (52.88 mW on 46fc37c). No check
       compares the top's power with the 92.0 mW of SRAM estimates, but the
       top's run record gives the SRAM power inside its total.
     - top sign-off power and ir. At four lanes they counted the composer at
       60.75 mW from its report and each slice at 57.44 mW
       (``signoff run --only power,ir`` on 8d65f64,
       runs/signoff/sidx_top-whole.txt as of 55a20a7). The first two-lane
       whole run of the top, on 28cc900, found 94.8 mW of SRAM power inside
       its total (5.84 mW in the composer, 22.24 mW in each slice) against the
       92.0 mW of estimates (runs/signoff/sidx_top-whole.txt as of 28cc900).
       On the layouts of 2071759 the top's whole run on f3afb54 counts the
       composer at the 46.31 mW of its whole run on 64ec95f and each slice at
       the 52.88 mW of its whole run on 46fc37c, for 275.56 mW in all.
       Closed.
   * - M1
     - Found by model/composer_pipe.m after the S2 fix. Root definitions issued
       while no walk ran filled the stash, a walk then started, and a later root
       found both slots and the stash full and was refused, although the engine
       still had moves.
     - serious
     - The issue hold also applies while a root definition is in flight, not
       only while a walk is under way. With neither, at most one root
       definition issues a cycle at the level (H2).
     - model/composer_pipe.m (``ROOTS=5,STASH=1``), ``roots``, ``stash``
   * - H1
     - Root definitions of stored roots beside a stash of 10 to 12 given-up
       roots brought a claim that counted every definition for six cycles to
       the level of 15 (stash of 16). The definition held there delayed the
       conflict-free messages behind it to 18 to 20 edges, with ``beat_ready``
       low for 2 to 4 cycles.
     - serious
     - A definition whose root is found, or that finds a slot empty, leaves the
       claim at its decision, so a definition counts for five cycles. The stash
       holds ``12 + 6 * LANES`` roots, so a stash of up to 12 roots, every
       definition counted at once and a cycle's issue stay below the level at
       the full rate of every lane.
     - ``roots``, ``stash``
   * - H2
     - With 15 given-up roots in the stash and nothing in flight, two new
       roots in one beat issued together. The first took the last entry and
       started a walk, and the second found the stash full and was refused
       while that walk could still free an entry.
     - serious
     - At the level with no walk under way and no root definition in flight,
       a cycle issues only the first root definition in slot order.
     - ``roots``
   * - C1
     - The synthesized total at four lanes was 383,004 cells, 37% over the plan's 280,000, with no synthesis at two or three lanes recorded.
     - serious
     - Trial synthesis at two, three and four lanes (303,268, 372,316, 383,004). Two lanes, nearest the plan, set from 271f624, and the RTL frozen again at a1abab6.
     - runs/lane-count.rst
   * - C2
     - The slice's routed setup was -110.9 ps against -16.8 ps placed, and the stage 14 path ran from the middle band to the pin band.
     - serious
     - At two lanes the request registers stand in a region along the pins (7e2cc37, 5a0f91c), routed -34.5 ps at sign-off, then -24.4 ps with a request minimum of 10 ps (609439f), and -15.6 ps once the SRAM grid reached the row under the expiry macros (f383a15), where the worst path is a strike macro's read register into its way's row-valid flip. The request decode then moved behind the input register (0b5d42f), the ECO counts the output budgets as sign-off does (4ee7c86), and the output registers move 35 um toward their pins in the tree step (2c10c79): the slice's whole run then passes with setup +9.6 ps. No stage is free at two lanes, since a beat of four messages already takes 17 edges. Closed.
     - the slice's whole run on fee4acc (runs/signoff/sidx_slice-whole.txt), runs/slice-request-decode.rst, runs/slice-output-registers.rst
   * - C3
     - The top's hold repair on global routes put in 5,662 buffers, and 1,026 of 1,405 failing endpoints carried one.
     - serious
     - Each partition's clock pin is fed by the insertion of its own routed view (839cd40). Hold is repaired only after the tree, and the two-lane top routes with hold met. With the budgets counted from the top's own reference register as in the top's sign-off and hand-off constraints (0fe5b64), flat timing on the layouts of 2071759 meets hold by +18.1 ps at SS and +9.8 ps at FF. Counted from a slice register on the layouts of 7343688, the beat inputs had read -7.3 ps at SS. Closed.
     - runs/two-lanes.rst, ``make flat-timing clock-report`` on 2071759 (runs/flat/timing-2071759.txt, runs/flat-timing.rst)
   * - C4
     - The top's IR drop was 3.82% on VDD and 5.74% on VSS against 2.0%, worst over a mirrored slice.
     - serious
     - M8 at 10 um and each partition's own M7 straps astride its middle (a514e3f). On the layouts of 2071759 the top reads VDD 1.55% and VSS 1.36% against its 2.0% share.
     - the top's whole run on f3afb54 (runs/signoff/sidx_top-whole.txt)
   * - C5
     - Flat setup was -111.0 ps in func, -124.7 ps in bist and -94.4 ps in shift on rst_n.
     - serious
     - The partitions' reset pins are bounded to 457.9 ps at the top (cd832f3), from the top's partition_rst_n registers that drive them since 4d19172, and the partitions' request and beat budgets were derived again from the routed top (609439f, doc/budgets.rst). On the layouts of f383a15 flat timing missed setup by 64.8 ps in func and bist at the top's result outputs, whose budget it counted from a slice register's early arrival with reconvergence credit. Counted as sign-off counts it, from the late arrival (3f0e44a), setup on the layouts of 7343688 read -3.9 ps in bist at SS at a register path inside the top where the layout tool's timer added 21 ps for two inputs of one gate switching together, which sign-off does not count. Timed by the tables alone and from the top's reference register (0fe5b64), flat timing on the layouts of 2071759 closes in every mode: setup +2.3 ps and hold +18.1 ps at SS, +188.1 ps and +9.8 ps at FF. Closed; the joint-switching delay stays a listed weakness.
     - ``make flat-timing clock-report`` on 2071759 (runs/flat/timing-2071759.txt, runs/flat-timing.rst)
   * - C6
     - The slice runs two March sequencers where the requirements ask for one controller per partition.
     - minor
     - The structure and its reason (64-row expiry macros beside 256-row strike macros, one start and one result) are stated in BIST and scan (section Memory BIST).
     - ``make bist-sim``
