Lamproite-XCVR integration notes
================================

The core is delivered as a hard block, one instance for each line of the
line-card chip. It comes in two revisions, the base revision and the
impulse-noise guard revision, which share outline, pins, macros, clock tree
and grid, so either can be placed in the same slot.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - file
   * - GDS
     - ``make gds``
     - ``build/xcvr/final.gds``
   * - LEF abstract
     - ``make views``
     - ``build/views/xcvr.lef``
   * - Liberty, slow and fast
     - ``make views``, one session a corner
     - ``build/views/xcvr_slow.lib``, ``build/views/xcvr_fast.lib``
   * - netlist
     - ``make views``
     - ``build/views/xcvr.v``
   * - SPEF, slow and fast
     - ``make views``
     - ``build/views/xcvr_slow.spef``, ``build/views/xcvr_fast.spef``
   * - SDC
     - committed
     - ``flow/xcvr.sdc``, ``flow/xcvr_shift.sdc``
   * - pin order
     - committed
     - ``flow/pin_order.cfg``

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the top.

Placement at the top
--------------------

The front-end pins are on the west edge and must face the front end, which
sits right beside the block. The framer pins are on the east edge, across a
routing channel. APB and ``pclk`` are on the north edge, and ``clk``, the
resets and the scan pins on the south edge, with ``clk`` at the centre.
Metal5 over the block carries signals east to west and the block's own
straps. TopMetal1 carries the block's supply pins north to south; the top
joins them from TopMetal2.

Clocks and budgets
------------------

``clk`` is 137.5 MHz and ``pclk`` 50 MHz, asynchronous to each other. The port
budgets count from the mean clock arrival at the block's registers: the front
end has 2.6 ns in and out, the framer 3.6 ns, and APB 8 ns of its 20 ns
period. Every port is registered next to its pin, and every input expects a
driver no weaker than ``sg13g2_buf_2``.

Resets
------

``rst_n`` and ``preset_n`` are asserted asynchronously and released inside the
block through reset synchronizers, so the top needs no synchronizer of its
own. Either may be pulsed alone; the interface description gives the outcome.

Static IR drop
--------------

The block's own static drop is held to 3% of the supply on each rail. The
chip's budget is shared between the levels, since their drops add, so the
top must keep its own grid's drop to what remains.

Scan
----

Nine chains, eight on ``clk`` and one on ``pclk``, run from ``scan_in[i]`` to
``scan_out[i]``. The tester holds ``test_mode`` and ``scan_en`` high and both
resets high while shifting at 25 MHz, and every bank's memory enable stays
low.
