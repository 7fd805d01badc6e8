Two lanes: first layouts and sign-off runs
==========================================

Trial synthesis put two lanes nearest the plan's 280,000 cells (303,268 against
383,004 at four, runs/lane-count.rst), so ``LANES`` is 2 from 271f624 on, and
the composer paces its ready after a beat that needs two issue cycles
(a1abab6). This record covers the first layouts of every level at two lanes
and the sign-off runs made on them. Figures are at the slow corner unless
named otherwise.

Changes of this pass
--------------------

- Composer outline 54.27 x 363.42 um for 67% placed utilization (ce39800); the
  top follows at 459.65 x 526.23 um with a 43.47 um spine, which the count of
  nets across each vertical cut supports (doc/floorplan.rst).
- Slice request registers in a placement region along the pins, legalized
  before the repairs (7e2cc37), and kept in it through the scan swap
  (5a0f91c). Before the second fix the registers had left the region, and the
  routed slice's worst path ran 285 um from ``req_srow[14]`` (-71.6 ps).
- Outputs carry the 320 ps slew limit; the top bounds ``rst_n`` to 457.9 ps at
  each partition pin where the partitions are leaf cells (cd832f3).
- The fast corner's library is the one sign-off reads (c75758f).
- Each partition's clock pin is fed by the insertion that its routed view was
  written at, 405.4 ps for the composer and 388.7 ps for the slice (839cd40).
- The gate in front of each SRAM input is kept from repair from the tree on,
  after the route repair rebuilt one into two levels (8a152e2).
- An ECO stage from 5_route to 6_final (88893c7, 9ec0081) and ``make signoff``
  (e1dca62).
- The top's grid: M8 at 10 um and the partitions' own M7 straps astride their
  middle (a514e3f), from a probe of the four-lane top's IR drop.

Results
-------

.. list-table:: Routed figures at four lanes and at two
   :header-rows: 1

   * - Figure
     - four lanes
     - two lanes
     - run at two lanes
   * - composer setup / hold
     - -32.0 / +7.4 ps
     - +5.1 / +4.4 ps
     - whole run at a514e3f (runs/signoff/sidx_composer-whole.txt)
   * - composer slew
     - pass
     - 18 pins, 345 ps
     - same
   * - slice setup
     - -110.9 ps (1,246 endpoints)
     - -34.5 ps (182 endpoints)
     - ``--only slack,electrical,clocks,drc,lvs,power,ir`` on 5a0f91c's layout
   * - slice slew
     - 181 pins, 885 ps
     - 289 pins, 566 ps
     - same
   * - top setup
     - -88.1 ps (962 endpoints)
     - -32.5 ps (148 endpoints)
     - ``--only slack,clocks,electrical`` on 2315f91's layout
   * - top minimum period at the slices' clock pins
     - -111.0 ps
     - -39.3 ps
     - same
   * - top slew
     - 22 pins, 451 ps
     - 43 pins, 481 ps
     - same
   * - top hold
     - +2.3 ps
     - met
     - same

The top's setup repair no longer pays for boundary hold: the layout tool's
routed report read hold +12.3 ps with 15 ends short of setup after the ECO
stage, against 5,662 hold buffers on the global routes at four lanes. The top
now misses on ``beat_data`` into the composer's pins, where the top's port
buffers meet the composer's input budget.

The slice's worst paths are the strike read registers through the SEC-DED
correction (about 420 ps of logic) and the port registers, whose clocks stand
56 to 63 ps off the tree's mean arrival that the port budgets count from
(inputs early, outputs late). Both are the next fixes: the port registers'
clock taps, and the correction's depth.

What failed or was not run
--------------------------

- The bench's ``forwarding`` test fails at two lanes on the CONFLICTS count:
  the composer counts a root bank wait for the first slot past the lane limit.
  That is a fault of the RTL against the specification, listed in
  signoff/pending, and not fixed at this freeze. Because of it the
  bench-based checks (gatesim, power, IR drop, coverage and mutants) fail or
  are not judged in the runs above, and no IR figure exists at two lanes.
- The slice's first ``--only`` run read LVS and DRC on a stale GDS, which the
  top's GDS rule had not rebuilt (fixed in 2315f91); they were not run again.
- The top's ``signoff run --only lvs,drc,structure,grid,routing`` on the
  layout of 2315f91 passes all five (DRC on 488 of the die's 2,438 windows, as
  the command draws them; LVS traces the metal to the cells' and partitions'
  pins, with no device extraction on ASAP7). Excerpts of all three runs of
  their own are in runs/signoff/two-lane-parts.txt.
- No whole run of the slice or the top was made at two lanes, and flat timing
  was not run.

The bench at two lanes (``make test-bench`` on the bench of aa8ff79, with the
forwarding row in signoff/pending) gives 1.0003 keys per lane and cycle and a
latency of 17 edges at every level, with 14 of 15 items at the partitions and
15 of 16 at the top; coverage and mutants do not run while the forwarding
test fails. In side runs with that one stream changed (not committed), lines
and branches were fully covered at every level, and mutants reached 27 of 30
in the slice, 26 in the composer and 28 at the top, 18 of 20 in control logic
at each.
