Sizes
~~~~~

The sizes come from the first synthesis at six echo lanes, with every flop
counted at the area of its scan twin (64 um2), and are typed into the
floorplan script as named figures. The banks are 784.48 x 64.36 um, so the
eleven banks take 555,400 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - standard cells
     - 1,252,700 um2
     - first synthesis
   * - one echo lane
     - 85,400 um2
     - first synthesis
   * - one decision-feedback bank
     - 64,600 um2
     - first synthesis
   * - precoder, both banks
     - 88,000 um2
     - first synthesis
   * - decoder's bank engine
     - 28,200 um2
     - estimate, the rest of the decoder sits in the spine
   * - core area
     - (1,252,700 + 555,400) / 0.52 = 3,477,100 um2
     - 52% starting utilization
   * - channel row
     - 784.48 x 0.60 = 470.7 um
     - 60% local density along a bank

A channel is measured pin edge to pin edge, with a 10 um keep-out on each
pin edge. An echo pair's channel holds two lanes, so it is 2 x 10 + 2 x
85,400 / 470.7 = 382.9 um. The same rule gives 294.5 um for the
decision-feedback pair, 207.0 um for the precoder pair and 69.9 um for the
decoder's single bank.

At six lanes the west stack holds two echo pairs and the precoder pair, and
the east stack one echo pair, the decision-feedback pair and the decoder's
bank. The west stack is the taller: 6 x 64.36 + 207.0 + 2 x 382.9 = 1,359.0
um of banks and channels, plus back-to-back gaps and row snapping, 1,377
um. A 2:1 core of 3,477,100 um2 would be only 1,318.5 um tall, so the stack
sets the height at 1,387.26 um (367 rows of 3.78 um), and the width follows
from the area as 2,506.56 um, an aspect of 1.81. The spine takes what the
stacks and strips leave: 2,506.56 - 2 x 60 - 2 x (784.48 + 2 x 10) = 777.6
um.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - core
     - 2,506.56 x 1,387.26 um
   * - edge strips
     - 60 um, west and east
   * - spine
     - 777.6 um
   * - echo channel
     - 382.9 um
   * - decision-feedback channel
     - 294.5 um
   * - precoder channel
     - 207.0 um
   * - decoder channel
     - 69.9 um

These figures are the floorplan script's own, printed by it on every run.

Once the outline is set, each stack is stretched to span the core's height,
its channels taller in proportion to their planned heights, so that no
space is left beyond a stack's last bank. Logic placed there would have its
pins across the bank, and nothing crosses a bank north-south. The west stack
moves by less than a row. The east stack's channels become 98 um for the
decoder, 412 um for the decision-feedback pair and 537 um for the echo pair,
which puts lane 5's bank at the top of the core, level with lane 3's.
