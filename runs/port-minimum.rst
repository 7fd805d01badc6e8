Slew on the mode pins and the port windows of the partitions
============================================================

The second two-lane pass fixed the CONFLICTS count of the composer
(165c6c2), after which the bench, coverage and mutants pass at every level,
and then went after the slew misses and the setup misses at the partition
ports. Figures are at the slow corner unless named otherwise, and every
sign-off figure is from ``signoff run --only slack,electrical`` unless named
otherwise.

Slew on the mode pins
---------------------

Cause. ``bist_mode`` and ``scan_en`` are held by case analysis in every mode,
so the layout tool's timer gave their buffer trees no slew, and no repair
ever saw them. Sign-off holds those nets to the 320 ps limit as if they
switched. Read with the slice's sign-off parasitics and the two pins freed,
the layout tool counted 285 pins over the limit, against sign-off's 289
(566 ps at a hold buffer on the ``bist_mode`` tree, ``rebuffer22492``).

Fix (e97a6a9). Placement repairs slew with the pins free, and the later
stages time a scene ``free_SS`` at the slow corner with the pins free.

Port windows
------------

Cause. Port budgets count from the mean clock arrival at the registers, so
a port path takes the derates on two clock paths that share nothing past the
``clk`` pin: about 40 ps for setup at SS and 20 ps for hold at FF, on an
insertion of some 400 ps. With a minimum input delay of 0 the slice padded
each request input with about 60 ps of hold buffers at SS, which its 428 ps
budget could not carry, and the composer's ``beat_hold`` missed hold into its
ready register by 1.5 ps at FF. On the routed top of 2315f91 the top's
registers reached every slice pin at least 14 ps and every composer pin at
least 17 ps after the mean arrival at FF.

At the top the beat paths missed by 32.5 ps into the composer's pins, whose
budget was 280 ps against the top's 240 ps and its 46 ps of port buffer and
wire. The composer's ``bist_clear`` into its ready register missed by 9.4 ps at
428 ps, where the top's registers beside the composer reached that pin 271 ps
after the mean arrival at the latest.

Fix (609439f). Inputs that the top drives from its own registers count a
minimum delay of 10 ps at both partitions, the composer takes beats at 340 ps
and ``bist_start`` and ``bist_clear`` at 380 ps (doc/budgets.rst). The ECO aims
setup 10 ps past zero (2f24770), and restores a port buffer that repair had
bypassed (c87571f, ``req_type[1]`` of the slice).

Results
-------

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Level, layout
     - Setup
     - Hold
     - Slew
   * - slice, 5a0f91c
     - -34.5 ps, 182 endpoints
     - met
     - 289 pins, 566 ps
   * - slice, c87571f
     - -24.4 ps, 39 endpoints, -277.7 ps in all
     - met
     - met
   * - composer, 92025d6 (whole run on a514e3f)
     - +5.1 ps
     - +4.4 ps
     - 18 pins, 345 ps
   * - composer, slew fix only
     - +9.2 ps
     - met
     - met
   * - composer, beats at 340 ps
     - -7.5 ps (``bist_clear`` to ``ready``)
     - met
     - met
   * - composer, and BIST controls at 380 ps
     - met
     - -1.5 ps at FF (``beat_hold`` to ``ready``)
     - met
   * - composer, c87571f
     - met
     - met
     - met

Attempts on the slice's setup that did not serve, each from the same
floorplan:

- A setup margin of 40 ps in placement repair. The repair judged the target
  out of reach, took fewer steps and left the placed slice at -31.3 ps,
  against +9.2 ps without the margin. It was stopped before the tree.
- ``-useful_skew 30`` on the tree builder beside ``-max_skew 45``. The tree and
  the timing after it came out exactly as without it.
- The slice's grid with M5 at 5.255 um and no SRAM halo below the macros
  (the fix for its IR drop, runs/ir-grid.rst), on the same placement flow
  without the request minimum: -74 ps after the ECO by the layout tool's
  timer, against -68 ps on the old grid. Its run with the request minimum was
  stopped after the global route (-76.2 ps there), with no time left to adopt
  it, and its IR drop was not measured.

What is left at the slice is ``req_type[0]`` through its decode into the
request register ``u_fifo.incoming``, which the tree clocks about 30 ps ahead of
the mean arrival. The register's own paths onward (into
``u_access.strike_address``) have 10.9 ps, so moving the decode behind the
register would move the miss there. On the routed top of 2315f91 the top
used 440 ps of the 428 ps budget to slice 1, so the budget cannot give the
slice more either. The miss stays open.

The slice's whole run on this layout (runs/signoff/sidx_slice-whole.txt)
passed LVS and DRC and read its IR drop at VDD 4.40%, worse than the 2.00% of
the layout of 5a0f91c and in the same place (the band row under the expiry
macros). Flat timing on these layouts is in runs/flat/timing-c87571f.txt.

Request inputs on the rebuilt layouts
-------------------------------------

On the layout of c87571f, rebuilt from a clean build folder, the layout
tool's timer gives the request path as follows (SS, extracted)::

    req_type[0] (in)                          7.4
    port_buffer23976/Y (BUFx4_ASAP7_75t_R)   58.9
    remap87891/Y (NAND2x2_ASAP7_75t_SL)      16.6
    remap87892/Y (NOR2x1_ASAP7_75t_SL)       13.2
    remap40588/Y (AO21x1_ASAP7_75t_SL)       26.0
    hold92794/Y (BUFx6f_ASAP7_75t_R)         27.3
    hold93300/Y (BUFx6f_ASAP7_75t_R)         23.9
    u_fifo.incoming[0][10] D                 slack -29.1

Two hold buffers take 51 ps at SS, and the same ends keep 7.9 to 10.2 ps of
hold at FF, which is the margin that hold repair aims for. The capture
register's clock comes 36 ps ahead of the mean arrival at SS and 20 ps after
it at FF, since its branch runs long wires to the pin band, whose delay grows
less from FF to SS than that of the cells.

A fourth attempt (scratch build on f383a15's grid) took the port buffer to
slvt and let the flow's hold repair count 16 ps as the request minimum, which
leaves those pins 4 ps past sign-off's zero. The layout tool read -19.3 ps
against -27.6 ps on the same grid without them. Sign-off read -25.6 ps at
another path (``message_13[0][1]`` into ``rsp_id[1]``), against -15.6 ps, and IR
drop VDD 1.11% and VSS 1.04%, so it was not adopted. On f383a15 sign-off's worst path is internal (a
strike macro's read register into its way's row-valid flip, -15.6 ps). The
request inputs still miss there: the layout tool's timer reads -11.2 ps at
``req_uid[3]`` into ``u_fifo.incoming[0][6]``, against -29.1 ps for the worst
request input on c87571f, and sign-off's report names only the six worst
paths, none of them a request input. The placement moves with
each change of the grid or the constraints by more than these fixes gain,
which the table of attempts above shows as well.
