Slice: output registers toward their pins
==========================================

On the content of 29f6455 the routed slice met every register path and
missed two outputs by 0.8 ps (``rsp_id[11]`` and one other, ``signoff run
--only slack,electrical``; runs/slice-request-decode.rst). This round found the
cause in the placement of the output registers and moved them in the tree
step (2c10c79).

Cause
-----

Every output of the slice leaves by the bottom edge, beside the expiry
macros. The placer left each output register at the logic of its input: the
``rsp_id`` registers stood in the channel between the two rows of strike
macros, 173 to 179 um from their pins. On the routed layout of 29f6455, read
by the layout tool's extraction in bist at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Figure
   * - ``rsp_id[11]`` register to its pin
     - 112 ps of wire and three INVx11 after 62 ps clock to output; -0.8 ps
       at sign-off
   * - into the ``rsp_id`` registers' D pins
     - +13.5 to +18.7 ps

The wire between the logic and the pin is the same length wherever the
register stands, so a move hands slack from one side to the other. An earlier
probe read +111 ps at the D pins; it had timed the layout without its
extracted wires (a ``extract_parasitics`` without ``-for_timing``), and its
figure was not used.

Trials, each from the placed slice of 29f6455's content
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Tree step
     - Result
   * - 43 output registers over 40 um from their pins moved onto the pins,
       with their repeaters (scratch)
     - tree step -47.3 ps (was -39.7); after the ECO 14 ``rsp_id`` D pins
       miss by up to 25.3 ps in the layout tool's reading, the outputs meet
       by some 45 ps: about 0.23 ps of slack moved for each um
   * - the same registers moved 35 um toward their pins, with the repeaters
       that would stand behind them (2c10c79)
     - tree step -21.4 ps; after the ECO every end meets, worst +7.2 ps in
       the layout tool's reading

The step of 35 um is where the first trial's figures put both sides at some
8 ps. Legalization takes a register into the channel beside it, so the
``rsp_id`` registers moved about 45 um.

Result on the layout of 2c10c79
-------------------------------

``signoff run --only slack,electrical`` (runs/signoff/sidx_slice-2c10c79-parts.txt):
setup +9.6 ps, hold +8.1 ps, electrical passed. The only failure was the
pending row of the two outputs, which no longer fail; 17f2b5c removes it.
The whole run on this layout (``signoff run signoff/sidx_slice.toml -j 8 --record``
on the content of 17f2b5c) says SIGNOFF PASS, 28 checks: setup +9.6 ps, hold +8.1 ps,
IR drop VDD 0.79% and VSS 0.76%, power 52.97 mW (runs/signoff/sidx_slice-whole.txt).
The mutant check passes with five survivors that its report names; they stand
as known weaknesses of the bench.
