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
   * - SPEF by corner
     - ``make signoff``
     - ``build/signoff/xcvr/parasitics/CORNER.spef``
   * - LEF abstract
     - ``make views``
     - ``build/xcvr/xcvr.lef``
   * - Liberty, slow, typical and fast
     - ``make views``
     - ``build/xcvr/xcvr_slow.lib``, ``xcvr_typ.lib``, ``xcvr_fast.lib``

``make views`` writes the abstract and the Liberty views from the final
database and then checks them. The abstract is OpenROAD's
``write_abstract_lef`` with every layer that the block uses blocked over the
whole outline, Metal1 to TopMetal1, so only TopMetal2 is free over the block.

Liberty views
-------------

The Liberty views are written by ``write_timing_model``, one for each
corner: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C). Each view is written in an openroad session of its own, with only
that corner's cell and bank libraries loaded, because with several corners
loaded the fast view takes the slow corner's clock-to-output and hides hold
misses at the top. The banks have no view at -40 C, so the fast session
reads their -55 C view, as the flow and sign-off do.

The session reads the functional constraints (``flow/xcvr.sdc``) with both
clocks propagated, but leaves the driving cell off ``clk`` and ``pclk``.
``write_timing_model`` adds a clock port's driving cell to every arc from
that clock, so the top would see every clock-to-output too late and every
hold time too long. The constraints that each session used are kept as
``build/xcvr/views/CORNER.sdc``. The views carry no derate, and the top
applies its own 5% to them. ``scan_en`` and ``test_mode`` are held at 0 and
have no arcs, nor have ``apb_addr[1:0]``, which the block ignores. VDD and
VSS appear as plain input pins without arcs.

The parasitics should be sign-off's extraction, given as
``make views SLOW_SPEF=... TYP_SPEF=... FAST_SPEF=...``. Its slow and fast
files scale every capacitance by 1.12 and 0.88. A corner without one is
timed with the flow's nominal ``final.spef``, which on run R2's final
database made the slow view's ``clk`` to ``fe_tx_sample[0]`` 55 ps early
(3.269 ns) and the fast view's 27 ps late (1.513 ns).

The check that ends ``make views`` fails when a port of ``final.v`` is
missing from the abstract or from a view or has the wrong direction, when an
output has no arc from its clock, when the views differ in their arcs, when
a clock arc is not faster at fast than at typical and at typical than at
slow, or when a session's constraints put a driving cell on a clock port.

The views below were written from run R2's final database with sign-off's
parasitics of each corner. Delays are at a load of 10 fF, and the insertion
delay is the longest from the clock pin to a register.

.. list-table::
   :header-rows: 1

   * - view
     - ``clk`` to ``fe_tx_sample[0]``
     - ``clk`` to ``fe_`` outputs
     - ``clk`` insertion delay
     - ``pclk`` insertion delay
   * - fast
     - 1.486 ns
     - 1.422 to 1.686 ns
     - 1.564 ns
     - 0.277 ns
   * - typical
     - 2.134 ns
     - 2.043 to 2.434 ns
     - 2.208 ns
     - 0.400 ns
   * - slow
     - 3.324 ns
     - 3.191 to 3.815 ns
     - 3.285 ns
     - 0.612 ns

Two sessions on the same database showed what the precautions are for.
With the driving cell left on the clock ports, every clock-to-output arc of
the fast view was 126 to 133 ps later from ``clk`` and 60 ps later from
``pclk`` (``fe_tx_sample[0]`` at 1.619 ns). With the slow and fast
libraries loaded together, the fast view's ``clk`` to ``fe_tx_sample[0]``
was 3.262 ns, almost the slow corner's figure, and the check rejects such a
view. As a cross-check, the slow path to ``fe_tx_sample[0]`` reads 3.295 ns
in the timer without derates and 3.460 ns with them.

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
