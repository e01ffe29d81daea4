Synthesis and lane count
========================

The first full synthesis was run with the team's script (``make synth``,
Yosys with ``read_slang``, Booth multipliers and Kogge-Stone adders, ABC
mapped for delay) and counted by unit before flattening. Cells are counted
without ABC's buffers and tie cells, and flops at the area of their scan
twins, in ``build/xcvr/synth_units.txt``.

At eight lanes the whole core came to 77,364 cells, each echo lane to about
3,900 and the Viterbi decoder to 14,261. Every lane adds about 4,000 cells,
so six lanes gave about 69,400 and ten about 85,400. None is near the
planned 32,000; six is the nearest, and ``ECHO_LANES`` was set to 6.

The Viterbi decoder was then rebuilt around two butterfly units over a
shifting metric array (14,400 cells to 4,800), and the echo lanes, the
feedback banks and the precoder gained pipeline stages for timing. The count
at six lanes moved as follows.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - cell area (um2)
     - one echo lane
   * - first synthesis, eight lanes
     - 77,364
     - 8,564
     - 1,191,100
     - 3,892
   * - six lanes, receive loop complete (working tree of 01:38, close to
       commit c6c65d2)
     - 85,495
     - 9,028
     - 1,252,700
     - 6,408
   * - two-stage coefficient update (working tree of 02:32, between commits
       00fe85e and 82a2529)
     - 90,065
     - 9,406
     - 1,311,600
     - 7,155
   * - hold access and strobe start (commit 82a2529)
     - 90,526
     - 9,442
     - 1,320,400
     - 7,195
   * - copies of the error register, carry-save feedback term, squarer
       (working tree of 08:12, run P6)
     - 89,061
     - 9,552
     - 1,312,800
     - 7,195

The floorplan's sizes were typed in from the six-lane synthesis of commit
c6c65d2 (the 01:38 build) and frozen there, as the plan describes. The later growth, about 5%
of the cell area, is absorbed by the channels and the spine.

The count stands at about 2.8 times the specification's estimate. The
largest parts are the six echo lanes (two pipelined multipliers and about
560 flops each), the feed-forward equalizer (1,632 flops for its 32 samples
and coefficients) and timing recovery (two products a frame, built in
parallel). Timing recovery works once a frame and could be made serial;
that was not done. The hub's error power now uses a squarer, which sums
only the distinct products of the error's bits (about 1,000 cells in place
of the 2,700 of a 16 by 16 Booth multiplier). The sign-off bound on the
synthesized netlist is 1.5 times the locked 64,000, or 96,000 cells.

Guard revision
--------------

The guard revision is the same RTL read with the define ``GUARD``, which
``designs/xcvr_guard.json`` sets and ``flow/synth.tcl`` passes to
``read_slang``. The script ran three times: on commit cdb9bbc and on
commit 45da815 with the base design file (``SYNTH_DIR=build/synth_base
yosys -c flow/synth.tcl``), and on 45da815 with
``DESIGN_JSON=designs/xcvr_guard.json``.

The two base netlists are the same byte for byte, as are their
``synth_stat.txt`` and ``synth_units.txt`` (104,567 cells, 9,497 flops).
So the guard's ``ifdef`` blocks and the script's define handling leave the
frozen base untouched.

The guard revision adds 11 flops and no others change name:

.. list-table::
   :header-rows: 1

   * - unit
     - base cells
     - guard cells
     - new flops
   * - ``u_receive.u_hub.u_echo_error``
     - 444
     - 488
     - ``u_guard.guarded``, ``u_guard.impulse``
   * - ``u_receive.u_hub.u_feedback_error``
     - 444
     - 485
     - ``u_guard.guarded``
   * - ``u_access``
     - 1,098
     - 1,133
     - ``guard_threshold[5:0]``, ``register_select[8]``, ``status[6]``
   * - whole core
     - 89,414
     - 89,444
     - 11

Counts are from ``synth_units.txt``, without ABC's buffers. At each error
copy the decision (``impulse_guard``, a unit of its own) takes 43 cells at
the echo copy and 40 at the feedback copy, flops included. The zeroing gate
merges into the scaler's output stage, which grows by one cell. The largest
cell types in the decision are ``nand2`` (14 at the echo copy), ``inv`` (6),
``nor2`` (6), ``xor2`` and ``xnor2`` (5 together) and ``a21oi`` (2).

ABC maps each unit from the order in which Yosys numbers its cells, and the
guard's extra objects shift that numbering. Units with no change in their
RTL therefore come out a few cells apart: the feed-forward equalizer has 95
fewer cells, the Viterbi decoder 6 more and each feedback bank control one
fewer. The register file's net gain of 35 cells contains the same effect,
since about 60 of its gates swap between ``a21oi``/``nor2`` and
``o21ai``/``nand2`` forms. These differences belong to this synthesis only.
The guard revision is built as a change to the base database, so it
contains the guard's cells alone.
