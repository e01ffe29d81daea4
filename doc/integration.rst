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
     - ``make final``
     - ``build/xcvr/final.gds``
   * - netlist
     - ``make final``
     - ``build/xcvr/final.v``
   * - SPEF, nominal
     - ``make final``
     - ``build/xcvr/final.spef``
   * - SDC
     - committed
     - ``flow/xcvr.sdc``, ``flow/xcvr_shift.sdc``
   * - pin order
     - committed
     - ``flow/pin_order.cfg``
   * - LEF abstract, Liberty slow and fast, SPEF by corner
     - not built yet
     -

When the Liberty views are built, each will be written in a session with
only its own corner loaded, because with several corners loaded the fast
view takes the slow corner's clock-to-output and hides hold misses at the
top.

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

Front end and firmware
----------------------

The front end starts its two strobes within one symbol period of each other
and keeps their average rates equal, so that transmit strobe k always comes
after receive strobe k-1 and before receive strobe k+1. Outside that window
the transmit FIFO empties, or echo reaches a lag that no lane tap holds.

Each end of the line enters data on its own. ``CTRL.PHASE`` sets the
transmit phase, and the receiver follows the far end's data marker, so
firmware writes phase 3 at each end when that end's taps are ready and
polls ``CTRL.RX_PHASE`` for the far end's switch. A receiver that stays in
phase 2 with a high ``ERROR_POWER`` long after the far end entered data has
missed the marker, and both ends retrain. When retraining, firmware leaves
data at its own end first.

Entering echo training reloads the feed-forward equalizer with its main tap
alone. Firmware that restores trained equalizer taps afterwards holds the
echo step at 0 until they are written back, since the canceller otherwise
adapts to the reloaded equalizer and keeps what it picked up there.
