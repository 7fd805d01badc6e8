Floorplan check on a damaged slice
==================================

Cause
-----

The floorplan check must fail when a placed level breaks a rule, not only
pass on a good one. A copy of the placed slice's DEF was damaged in two
places: the strike macro ``u_strike_b0_w1.u_ram``, the left macro of its
pair, was turned upright (N in place of FN), and the scan input of one
flip-flop was taken off its net.

Result
------

::

    FAIL pairs: 1 strike macros turned the wrong way, such as u_strike_b0_w1.u_ram
    FAIL keep-outs: 0 cells in halos, 1 pin edges blocked; u_strike_b0_w1.u_ram pins face u_strike_b1_w0.u_ram
    FAIL scan chains: 32 chains of 283 to 308 flops over 9850 flops; scan_in[20] ends at no port, not scan_out[20]; 25 flops on no chain, such as alloc_ret_id[10]$_DFF_P_
    3 check(s) failed

The check exited with 1. The undamaged DEF passes every check with exit 0.
The damaged copy was made in the build folder and is not kept.
