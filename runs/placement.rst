Placement runs
==============

Each run went through ``make place`` at eight threads: synthesis, the
floorplan of bank stacks and spine, grid, scan replacement, global
placement, spare cells, chain stitching, design repair and detailed
placement. Setup is read at the slow corner (1.08 V, 125 C) with the
functional constraints, 5% derates, 220 ps uncertainty and ideal clocks.
From run P2 on, ``make place-timing`` also repairs a copy for setup, as the
flow will after the clock tree, to show what the RTL leaves to placement.

P1: first placement, eight lanes
--------------------------------

The first full placement (flow trial, working tree of 23:26, eight lanes)
missed by far, before any timing repair::

    setup WNS -7.71 ns, TNS -8,476 ns, about 3,040 failing endpoints
    u_access          access_address -> acknowledge_data      -7.71
    u_decoder         frame_cycle -> u_viterbi.pair_metric    -6.58
    u_receive.u_ffe   read_sample -> coefficients             -6.27
    u_transmit        clearing -> u_precoder.memory_data      -6.16
    echo lanes        operand_sample -> mem_write_data        -5.15

The worst paths held 7 to 10 ns of cells before any buffering, so repair
alone could not close them. Global routing of the same database ended with
no overflow after six extra iterations, 31% of the tracks used. The fix was
in the RTL: register reads and bank read data registered on arrival in the
register file, half-word selects and schedule controls decoded a cycle
ahead in the precoder and decoder, and the decoder rebuilt around two
butterfly units.

P2: six lanes
-------------

With the lane count at six (working tree of 01:38) the same run gave
setup WNS -3.66 ns and TNS -722.9 ns before repair, and -1.01 ns and
-15.2 ns after it. What was left lay in the echo lanes' coefficient update,
7.6 ns of cells from the recoded error through the multiply, the add and
the saturation::

    error_digits_q[3] -> ... 46 cells ... -> coef_wide_q[20]   7.62 ns   -1.01

and in stage 5 of the error loop (slack -0.03 ns), which also carried the
lanes' Booth recoding of the error. The update was split into two stages,
the lane products accumulated in carry-save form to keep the frame at 96
cycles, and stage 5 cut down to the scaling and the wire. The change was
reviewed (``doc/design_review.rst``, findings L1 to L4).

P3: commit 82a2529, the placed design
-------------------------------------

On the RTL of commit 82a2529 (``make place``, then ``make place-timing``)::

    setup before repair -2.404 ns, after -0.386 ns, TNS -1.3 ns
    error-loop stage 5 worst slack 0.004 ns
    u_receive.u_hub          2   -0.386  u_hub.feedback_term[19]
    u_receive.gen_pair[2]    4   -0.278  u_pair.pair_sum[19]
    u_receive.u_timing       2   -0.029  ted_sum_q[23]
    u_receive.u_dfe0         5   -0.023  u_control.mem_write_data[48]
    u_transmit.u_precoder    1   -0.020  partial_sum[23]

Eighteen endpoints miss, all within 0.39 ns, against the target of 0.36 ns
(5% of the period). The two worst are the decision-feedback sum into the
hub, from the east stack across the spine, and the pair adder that now
resolves two carry-save lane sums before it adds them. The floorplan check
passes: core 2,506.6 x 1,387.3 um (1.81:1), starting utilization 53.9%
against the 52% the floorplan was sized for (the cells grew 5% after the
sizes were frozen), channel densities 0.49 to 0.55, nine chains of 1,157
flops on ``clk`` and 138 on ``pclk``.

Stage 5 keeps 0.004 ns, not the 1.5 ns that the late change needs. In run
P2 its worst path spent 2.5 ns in the buffer tree of the hub's error
register, which feeds every unit that uses the error, before the scaling
and the wire to the banks (1.6 ns); the P3 path was not read in detail. The next step is a copy of the error register that feeds only the
scaling toward the banks, placed at the hub, and a scaling stage for each
stack at its spine end; that RTL change has not been made.

Not run on P3: global routing, the clock tree and anything after it. Hold
is not judged before the tree.
