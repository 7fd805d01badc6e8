Slice and composer: one gate at the SRAM inputs, and the SLVT share
===================================================================

Cause
-----

The floorplan check traces each SRAM input back through buffers to the first
gate and requires that gate's inputs to come from flip-flops or ports. On the
first placed slice, synthesis had built the flat design, and the BIST
multiplexer of the wrappers had been merged with the inverters that the
QN-only flip-flops need and with the select logic::

    FAIL one gate: 3264 sram inputs; u_expiry0.u_ram/wd_in[0]: _053511_/A1 comes from logic; ...

A trace showed an ``AO21`` whose third input came from an ``OR2`` and an
inverter behind the BIST data flip-flop, so three to four gates stood between
that flip-flop and the macro pin.

The first composer placement also had 42.9 % SLVT cells against a limit of
35 %. Synthesis had left 22.8 %, and setup repair had added SLVT buffers,
inverters and clock inverters (6,530 ``INV*_SL`` alone)::

    FAIL slvt: 25163 of 58590 cells are SLVT (42.9%, at most 35%), 0 LVT (none allowed)

Fix
---

Synthesis builds the three SRAM wrappers as kept modules with their ports, so
each multiplexer bit stays one gate (an ``AO32`` or ``AO22``) fed by the
wrapper's ports, and the netlist is still written flat. The check counts an
inverter straight after a flip-flop as that flip-flop's true output, since the
ASAP7 scan flip-flops have only QN, and it counts inverter pairs that repair
puts on a long wire as buffers. The layout bars SLVT buffers and inverters and
all clock inverters from repair, so new repair cells are RVT.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice SRAM inputs behind more than one gate
     - 3,258 of 3,264
     - 0 of 3,264
   * - composer SRAM inputs behind more than one gate
     - 592 of 592
     - 0 of 592
   * - slice cells (synthesis)
     - 48,104
     - 54,919
   * - composer SLVT share after placement
     - 42.9 %
     - 28.0 %
   * - slice SLVT share after placement
     - 33.5 %
     - 29.3 %

The kept wrappers cost the slice 6,800 cells and 725 um2, mostly inverters at
the wrapper ports. Equivalence of the kept-wrapper netlist was not checked.
