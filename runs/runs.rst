Runs
====

Setup is at the slow corner with 5% derates and 220 ps uncertainty, ideal
clocks before the clock tree. Area is standard cells with scan flops, as
the floorplan counts it. The records are ``synthesis.rst`` and
``placement.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - P1
     - working tree 23:26, 8 lanes
     - placement, no timing repair
     - -7.71
     - -8,476
     - -0.69, no tree
     - 0 at global route
     - not run
     - 1,191,100
   * - P2
     - working tree 01:38, 6 lanes
     - placement, repaired copy
     - -1.01 (-3.66 before repair)
     - -15.2
     - not judged
     - not run
     - not run
     - 1,252,700
   * - P3
     - commit 82a2529
     - placement, repaired copy
     - -0.386 (-2.404 before repair)
     - -1.3
     - not judged
     - not run
     - not run
     - 1,320,400
   * - P4
     - working tree 07:20, error copies, carry-save pair sums
     - placement, repaired copy
     - -0.531 (-3.112 before repair)
     - -2.3
     - not judged
     - not run
     - not run
     - 1,343,900
   * - P5
     - working tree 07:40, decoded steps
     - placement, repaired copy
     - -0.546 (-3.957 before repair)
     - -6.9
     - not judged
     - not run
     - not run
     - 1,353,900
   * - P6
     - working tree 08:12, squarer, P3 pair adder
     - placement, repaired copy
     - -0.090 (-2.570 before repair)
     - -0.2
     - not judged
     - not run
     - not run
     - 1,312,800
