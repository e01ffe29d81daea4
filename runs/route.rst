Routed runs
===========

Each run takes the placed database through the clock tree with early bank
clocks, global routing, detailed routing and the final database, then
through a whole ``signoff run signoff/xcvr.toml`` in both modes at the slow,
typical and fast corners. Figures in this record are sign-off's, on its own
extracted parasitics, unless a line names a flow step.

R1: first full pass, commit cbf492b
-----------------------------------

The first pass ran on the RTL of commit 3ba93f3 (the RTL before the second
review's fixes and the error register copies) with the clock-tree, routing
and sign-off settings of commit cbf492b, at eight threads. Each stage kept
its database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 5 min
     - 116,492 cells placed, spares included
   * - clock tree
     - 5 min
     - setup -0.50 ns, TNS -1.9 ns, hold +0.05 ns after repair; 11 bank
       chains built, lane 3's lead 0.678 ns slow, the Viterbi bank's 0.932 ns
   * - global routing
     - 15 min
     - no overflow, 32.3% of the tracks; setup -0.60 ns (pair adders),
       hold -0.06 ns; all 11 leads 0.91 to 1.00 ns slow and 0.46 to 0.61 ns
       fast after the retune
   * - detailed routing
     - 63 min
     - no router violations; 2 nets still over the antenna ratio after
       three repair rounds
   * - final
     - 5 min
     - GDS, netlist and SPEF

The first attempt at the clock tree stopped in ``bank_clocks``: no tree net
above lane 3's registers left a chain of at least 0.6 ns of delay cells
(three slots need only 0.39 ns). The lower bound became 0.4 ns.

Sign-off gave 25 checks passed and 4 failed, with DRC and LVS clean::

    FAIL  antenna      2 nets break an antenna rule (ratio 216.8 and 226.3, at most 200)
    FAIL  electrical   slow corner: 259 pins over their slew limit, 70 over capacitance
    FAIL  slack        setup func slow -2.020 ns, 298 of 20,255 endpoints, TNS -85.8 ns
                       hold func slow -0.093 ns (47 endpoints), typ -0.013 ns, fast -0.019 ns
    FAIL  clocks       3 clock pins at 301.7 ps at the typical corner (at most 150)
    PASS  drc, lvs, routing, equiv, rtl, gatesim, power, ir, mutants, coverage,
          crossings, structure, sdc, constrained, exceptions and 10 more

The worst setup path runs from the access address register across the die
to the Viterbi bank's mask register. Its last two gates are a buf_1
driving 309 fF and an o21ai_1 driving 206 fF, with 1.9 and 3.1 ns of slew.
With the placement estimate that o21ai_1 drives 50 fF; the routed net,
which goes round the Viterbi bank, has 184 fF on the flow's own extraction.
On the flow's extraction the whole design reads -1.30 ns and TNS -11.1 ns;
sign-off's slow corner, with its higher wire RC, reads -2.02 ns. Global
routing had read -0.60 ns. Repair had never seen the routed wires, so the
slew, capacitance and setup misses are what the detours left.

The bank clock leads also moved in detailed routing, from 0.91 to 1.00 ns
at global routing to 0.75 to 0.95 ns slow (9 of 11 outside the 0.9 to
1.0 ns window, ``make clock-report``). Hold at the banks' inputs failed at
47 endpoints by up to 0.093 ns.

The three clock pins over the slew limit hang straight off a level-7 tree
net, 400 um from its buffer, in the Viterbi decoder's clearing counter.

Figures::

    core 3,477,250 um2, utilisation 62.0%, 117,574 cells placed
    wire 5.05 m, 704,098 vias
    power 146.7 mW on the workload (clock 44.3 mW, banks 40.2 mW)
    static IR drop 0.11% (1.28 mV), fed over every TopMetal1 pin shape
    clock latency 3.04 ns, skew 0.64 ns; port registers within 0.25 ns of the mean

The fix that followed is a repair on the extracted wires inside the routing
session (``flow/post_detail_route.tcl``): extraction, the bank leads set
again by swapping the delay cells beside each bank (``flow/bank_leads.tcl``),
repair of slew, capacitance, setup with a 0.15 ns margin and hold, and a
router that routes only the nets that the repair touched. A first attempt
as a stage of its own, on the saved database, failed twice: the router
stopped on its own off-grid jogs at the bank and port pins (DRT-1010), and
once those nets were cleared it rerouted every net (653,207 violations after
its first pass). On that attempt the leads moved back to 0.90 to 1.00 ns
for 7 of the 11 banks; the other four already had the fastest cells in
every slot. Its repair left setup at -0.17 ns on the flow's extraction,
before any rerouting.

Not run on R1: the scan shift simulation was run and passed
(``scripts/scan_shift.sh``, 94 s); the four-state simulation was not run on
this RTL.
