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
and the wire to the banks (1.6 ns). The P3 paths are read under P4 to P6.

Not run on P3: global routing, the clock tree and anything after it. Hold
is not judged before the tree.

P4 to P6: copies of the error register, carry-save feedback term
-----------------------------------------------------------------

The P3 paths, read in full after the same repair, were these::

    u_hub.error_q[15] -> 5 fanout buffers -> scaling -> u_lane0.error_q[2]    0.004
      0.30 ns at the register, 2.55 ns of buffers, 2.35 ns scaling, 1.38 ns wire
    u_dfe0.accumulator[2] -> 39-bit add -> u_hub.feedback_term[19]           -0.386
      one carry chain from bit 2 to bit 38, broken by two long wires of 0.98 and 0.96 ns
    u_lane5.accumulator_sum_q[0] -> lane sum -> pair sum -> pair_sum[19]     -0.278
    u_hub.z[25] -> 4 fanout buffers (1.9 ns) -> slicer -> u_hub.error_q[13]   0.060

The RTL was changed as follows, every change bit-exact at the ports and
registers (all twelve bench runs and the three comparison runs pass).

* Two copies of the hub's error register, one for the echo lanes and one
  for the decision-feedback banks (``error_scaler``), load the slicer's
  error and the steps on the same cycles as the hub and feed only the
  banks. Each decodes its step as it takes it, so only the error's bits
  pass through logic in stage 5. The hub's own register keeps the
  equalizer and the error power.
* The hub resolves only the carry out of the low 17 bits of the two
  decision-feedback sums, and keeps the equalized sample less the feedback
  term as a sum and a carry row, which z takes in place of the feedback
  term. The equalized sample is registered four cycles after go, so taking
  it a cycle earlier changes nothing, and an assertion holds that.
* The slicer reads its own copy of z, and its training limits are compares
  of z itself rather than of a 28-bit sum.
* To hold the area, the error power's 16 by 16 Booth multiplier became a
  squarer (about 1,000 cells in place of 2,700).

P4 was the first form: copies with a plain 4-bit step, and a pair adder
that took both lanes' sum and carry rows into one carry-save step. Stage 5
came to 1.458 ns, limited by the decision-feedback copy's step through its
decode and a 1.39 ns wire. WNS was -0.531 ns on z: synthesis had merged z
into the slicer's copy, which alone was marked keep, and built z with two
carry chains because the unsigned residual rows kept it from merging the
sums. P5 decoded the step and built z from a carry-save tree: stage 5 rose
to 2.619 ns and the pair sums to +0.900 ns, but the slicer's 28-bit
training error (3.4 ns) and a 1.7 ns wire to the copies left stage 4 at
-0.546 ns. P5 also came to 93,797 cells and 1,353,894 um2, which would put
the starting utilization near 54.9%, outside the floorplan check's 52 +- 2%.
A run with the slicer's compares was stopped on that count. P6 went back to
the P3 pair adder, whose carry-save form cost about 1,500 cells, wrote the
hub's counters out so that synthesis sees their constant rows, and added
the squarer.

.. list-table::
   :header-rows: 1

   * - figure
     - P3
     - P6
   * - setup WNS after repair (ns)
     - -0.386
     - -0.090
   * - setup WNS before repair (ns)
     - -2.404
     - -2.570
   * - TNS after repair (ns)
     - -1.3
     - -0.2
   * - failing endpoints after repair
     - 18
     - 7
   * - error-loop stage 5 slack (ns)
     - 0.004
     - 2.190
   * - stage 4, slicer to error registers (ns)
     - 0.060
     - 2.345
   * - stage 3, z (ns)
     - 0.357
     - 0.496
   * - decision-feedback term (ns)
     - -0.386
     - 1.784
   * - cells, by unit
     - 90,526
     - 89,061
   * - cell area with scan flops (um2)
     - 1,320,383
     - 1,312,798
   * - starting utilization
     - 53.9%
     - 53.6%

On P6 (``make place``, then ``make place-timing``; a last edit of comments
gave the same synthesized netlist, so the placement stood)::

    setup before repair -2.570 ns, after -0.090 ns, TNS -0.2 ns
    error-loop stage 5 worst slack 2.190 ns, from u_hub.u_echo_error.error_q[11] to u_lane0.error_q[6]
    u_receive.gen_pair[1]    2   -0.090  u_pair.pair_sum[19]
    u_receive.u_dfe0         2   -0.026  u_control.mem_write_data[42]
    u_access                 1   -0.022  remote_data[18]
    u_transmit.u_precoder    1   -0.017  partial_carry[14]
    u_receive.gen_pair[0]    1   -0.002  u_pair.pair_sum[20]

Stage 5 now runs 0.39 ns at the copy's register, 1.7 ns of scaling and
2.3 ns of wire to the farthest lane. The copies sit 170 to 290 um from the
hub's error register, beside which the spare cells are placed. The
floorplan check passes, with channel densities of 0.49 to 0.54.

Not run on P6: global routing, the clock tree and anything after it.

P7: commit d87a741, the second review's fixes merged
----------------------------------------------------

P6's RTL merged with the equalizer's two-frame input delay, the data marker
and its detector, the coefficient-only bank writes, and spare sites beside
each error register copy. On ``make place`` and ``make place-timing``::

    setup before repair -2.636 ns, after -0.535 ns, TNS -2.2 ns
    error-loop stage 5 worst slack 2.378 ns, from u_hub.u_echo_error.error_q[13] to u_lane0.error_q[0]
    u_receive.gen_pair[2]    5   -0.535  u_pair.pair_sum[19]
    u_receive.gen_pair[1]    3   -0.178  u_pair.pair_sum[19]
    u_receive.u_dfe1         3   -0.171  u_control.mem_write_data[55]
    u_access                 1   -0.059  remote_data[19]
    u_receive.gen_pair[0]    4   -0.046  u_pair.pair_sum[17]

The pair adders miss the target again. Their worst path is logic, not
wire: lane 5's 38-bit add of its carry-save accumulator (3.7 ns) and the
23-bit pair add (3.0 ns) in series, where P6's placement and mapping had
left 0.45 ns more. The cells grew to 89,807 and 1,329,845 um2, and the
starting utilization to 54.1%, over the floorplan check's 52 +- 2%, since
the outline was frozen from the first synthesis (``make check-floorplan``
lists it as open). Both stand in ``signoff/pending``.

Trials after P7 (not committed)
-------------------------------

Four trials on a working tree from commit a902b94 looked for the pair
adders' lost 0.45 ns, each bit-exact on the comparison bench. The cause is
in synthesis: with the hierarchy kept, ABC maps each module for delay along
its own worst path, so the lane's 38-bit add, which ends at the lane's
output, was mapped as if it had slack (3.7 ns). Handing the pair adder each
lane's carry-out of its low 16 bits made it worse (-0.700 ns), since that
carry alone took 2.6 ns inside the lane. Putting all of stage 2 in the pair
adder (both lanes' sum and carry rows, two levels of 3:2 counters and one
23-bit add) closed every pair path, and dropping the lanes' and banks'
``even_coef`` register (the even tap's coefficient is still in ``coef_q``
the cycle after) saved 14,755 um2, bringing the starting utilization to
53.7%. Setup then read -1.010 ns on timing recovery's ``ted`` register,
which the placement had put 900 um from its adder, untouched by the change
and at -0.114 ns one trial earlier::

    trial                    WNS after repair  TNS    pair sums        area (um2)  utilization
    P7                       -0.535            -2.2   -0.535           1,329,845   54.1%
    low carry in the lane    -0.700            -3.0   -0.700           1,333,343   54.2%
    stage 2 in one module    -0.222            -1.1   -0.222           1,332,980   54.2%
    ... without even_coef    -0.533            -3.8   -0.533           1,310,518   53.6%
    ... carry-save pair add  -1.010            -2.3   met              1,315,090   53.7%

The last form became the RTL of commit d1f318b.

P8 and P9: commit d1f318b, stage 2 in the pair adder
----------------------------------------------------

P8 is the last trial's RTL in the flow of this commit with wire-length-driven
placement, and reads exactly as the trial did (-1.010 ns on ``ted[32]``).
Without the limit of five repair passes, the repair still ended at
-1.005 ns, so the miss is the placement's. Timing recovery's carry-save
registers ``ted_sum_q`` and ``ted_carry_q`` lay 400 to 500 um below the
``ted`` register, which the loop filter's registers had pulled to their
side, and the 34-bit add between them spread out along the way. The
``xnor2_1`` before the last gate drove the whole distance (1.54 ns).

P9 makes placement timing-driven (``GPL_TIMING_DRIVEN = 1``): the placer
runs a repair on its own estimates twice while it spreads the cells, keeps
the buffers and sizes it chose (53,885 um2, 3.5% more cell area), and
weights the nets of critical paths. On ``make place`` and ``make
place-timing``::

    setup before repair 0.192 ns, after 0.192 ns, TNS 0.0 ns
    error-loop stage 5 worst slack 2.497 ns, from u_hub.u_echo_error.error_q[11] to u_lane0.error_q[6]

The worst path is the precoder's partial sum, a logic path of 6.4 ns. No
unit has a failing endpoint. The chains, pins, banks and keep-outs pass the
floorplan check, and the starting utilization, counted from the
synthesized cells with scan as the plan defines it, is 53.7%
(``make check-floorplan``). Placement took 7 minutes at four threads, two
more than without timing.

P10: commit 6763f38, stacks spanning the core
---------------------------------------------

R4's routed run showed that P9 had put lane 5's datapath above lane 5's
bank, in space the east stack left free, and that the nets from there went
round the bank (``runs/route.rst``, R4). With each stack's channels stretched
to the core's height, on ``make place`` and ``make place-timing``::

    setup before repair 0.434 ns, after 0.418 ns, TNS 0.0 ns
    error-loop stage 5 worst slack 2.224 ns, from u_hub.u_echo_error.error_q[11] to u_lane0.error_q[2]

The channels read 0.47 to 0.53 of their area (decoder 98 um, feedback
412 um, east echo 537 um high). The new containment check of ``make
check-floorplan`` still finds named cells across a back-to-back bank pair
from their own channel: lane 0 32 (low accumulator bits in the precoder
channel), lane 1 11, lane 2 9 and lane 4 8 (pair 2's low ``pair_sum`` bits
in the feedback channel), against 506 for lane 5 alone in P9.

Unit containment: three attempts with regions
---------------------------------------------

Run C1 (flow of commit f0a7566, placement as P10) still has named cells
beside a stack but outside their own channel, the same as P10: lane 0's low
``accumulator_sum_q`` bits and their buffers in the precoder channel, lane
1's ``link`` registers in the lane 2/3 channel (they feed lane 2), nine of
lane 2's ``u_control`` cells, and pair 2's low ``pair_sum`` bits in the
feedback channel. Lane 0's accumulator bits are the ends of the worst paths
of R6 and of C1's first extraction (``sample_digits_q[9]`` to
``accumulator_sum_q[8]``). Three ways of holding each unit in its channel
with regions were tried on C1's floorplan, and none gave a placement:

.. list-table::
   :header-rows: 1

   * - attempt
     - regions
     - result
   * - 1
     - one inclusive region a unit, the channel's height from the core's
       edge to the middle of the spine, the unit's named cells as members,
       made with the floorplan
     - The global placer gave each region an area that did not fit its box
       (precoder 67,740 um2 for a box of 260,400 um2) and counted 200,923
       um2 of fixed cells in each, so utilization read -1.5 to -31%, and
       the groups of lanes 0 and 1, which shared a box, stayed at an
       overflow of 14 after 370 iterations. Stopped.
   * - 2
     - one inclusive region a channel, the box between the banks' pin
       edges; every cell of the unit as a member, named for its unit by
       Yosys ``autoname`` before flattening (cell statistics unchanged)
     - ``[ERROR GPL-0301] Utilization 202.657 % exceeds 100%`` for lanes 0
       and 1: the region's 284,672 um2 less the same 200,923 um2 of
       blockage held 169,723 um2 of cells. The top level read 68.2%, so the
       placer keeps every other cell out of a region whatever its type.
   * - 3
     - the regions of attempt 2 with the named cells only, and the spine
       and the strip beside the stack added to each region, made after
       global placement so that only the detailed placer sees them
     - ``[ERROR DPL-0017] cannot place instance
       u_receive.gen_lane\[0\].u_lane.u_timer.hold_count\[2\]...`` at the
       default displacement (500 sites, 100 rows); with 1,000 um allowed
       it had not finished after 25 minutes (without regions: 2 minutes)
       and was stopped.

The blockage area that the global placer charges to every region is the sum
of the banks' pin keep-outs (88,500 um2) and the soft blockages at the
channel mouths (101,300 um2). The containment check stays open in
``signoff/pending`` with P10's figures. Moving the cells after placement
would not count.

P11: commit 0b3d21a, units held in regions during global placement
-------------------------------------------------------------------

The fourth attempt (``flow/unit_regions.tcl`` before global placement,
``flow/post_global_place.tcl`` after it) answers the three failures above at
their causes:

* The blockage charge. While the global placer runs, each of the 23
  blockages (the pin keep-outs and the channel mouths) stands as a region
  without members, which keeps every cell out of it as the blockage did;
  each unit's region lies clear of all of them. The global placer then
  counted no fixed area in any region, and read 58.3% for lanes 0 and 1
  against the region's bounding box, where attempt 2 read 202%. After global placement the blockages come back with
  their sizes, softness and densities, and the regions go, so detailed
  placement and every later stage see the floorplan as it was built.
* The members. Synthesis keeps register names only. A register belongs
  to the unit in its name and a bank to its unit; a gate belongs to the
  channel that every one of its loads belongs to, traced forward through
  other gates to registers, banks and ports. A gate with a load in
  another unit or at a port joins no region. The netlist is unchanged.
  Of 100,690 movable cells, 64,122 join a region: lanes 0 and 1 with pair 0
  (15,752), lanes 2 and 3 with pair 1 (15,622), lanes 4 and 5 with pair 2
  (15,596), the feedback banks (9,989) and the precoder (7,163).
* The size. Held in the channels alone the lanes would fill 0.69 of the
  west channels (197,927 um2 of cells in 286,696 um2), above the placement
  density of 0.60; the west stack carries four lanes and the precoder, the
  east stack two lanes and the feedback banks. Each region therefore takes
  as much of the spine beside its channel, past the mouth, as holds its
  members at a fill of 0.55 (``UNIT_REGION_FILL``): 190.1 um for lanes 0
  and 1, 184.8 um for lanes 2 and 3, 64.3 um for the precoder and none in
  the east stack, whose channels read 0.47 and 0.48. The top level keeps
  0.50 of what is left. Cells in the spine do not count against
  containment: only a cell beside the stack and outside its own channel
  routes round a bank.

Runs on L8's floorplan, 12 threads (``make place`` as the flow runs it):

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - 1
     - stopped in global placement's first timing-driven repair:
       ``[CRITICAL RSZ-2008] buffering pin input11479/X: wire step options
       empty``. ``input11479`` was the port buffer of ``scan_en``, whose
       loads lie in every region. The scan enable is now untouchable while
       the global placer runs, and repair after it buffers the net; it is
       held constant in the functional mode.
   * - 2
     - global placement finished; the new hook that frees ``scan_en``
       again failed on ``get_pins -of_objects`` of a port, and the stage
       wrote no database. Mended in the hook.
   * - 3 (P11)
     - placed. The top-level region diverged after the second
       timing-driven repair (HPWL up 44%), and the placer went back to its
       snapshot at iteration 1245 with an overflow of 0.183; detailed
       placement then moved cells 3.2 um on average and 81 um at most
       (L8: 2.7 and 72 um).
   * - P11b
     - as P11 with the placer's buffers not kept (``GPL_KEEP_OVERFLOW =
       0``), global placement at 6 threads: it converged at iteration
       1717, but the repaired copy read -0.839 ns, timing recovery's
       ``ted_sum_q`` again (P8). Not taken.

On P11's placed database (``make check-floorplan``, ``make
place-timing``), against L8's, the base of releases 1.1 and 1.2, with the
same scripts::

                                      L8                 P11
    containment, lanes 0, 1, 2, 4     37, 11, 10, 2      0, 0, 0, 0 (every unit 0)
    channel densities                 0.47 to 0.53       0.48 to 0.58
    setup before / after repair       +0.354 / +0.324    +0.076 / +0.035 ns
    error-loop stage 5                +2.149             +2.539 ns

P11's worst paths run from pair 1's ``pair_sum[11]`` in the lanes 2 and 3
region to the hub's ``z`` and ``slicer_z``: the pair adders now sit in
their channel, further from the hub. Lane 0's five worst setup paths on
data pins (``scripts/lane_paths.tcl``, wires estimated from placement, no
repair)::

    L8    +0.594 ns, 32 nets, 1,639 um of wire, longest net 503 um
          update_sum_q[0] to u_control.mem_write_data[46]; the next four
          +0.613 to +0.623 ns, 1,625 to 1,634 um
    P11   +0.563 ns, 32 nets, 1,396 um of wire, longest net 295 um
          update_carry_q[0] to u_control.mem_write_data[45]; the next four
          +0.575 to +0.623 ns, 1,384 to 1,398 um

The whole run W7 on commit 0b3d21a, from an empty build folder
(``runs/route.rst``), and a CI check on a clean clone of the same commit
placed the design byte for byte as P11 did (``3_place.odb`` MD5
fb4316da..., all three at 12 threads), from W6's netlist to the byte
(``synth.v`` MD5 8366b559...).
