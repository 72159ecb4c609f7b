First full pass
===============

The first pass from synthesis to GDS ran on commit 49b4119 in about twelve minutes at four
threads: scan stitching, the clock trees, routing, ECO, fill, GDS and views.

Clock trees
-----------

The dclk trunk runs from the east pin through three BUFx12f to the root at the die centre. The
divider is clocked straight from the root mux, ahead of a root buffer that drives every other
dclk load; before that change fclk's insertion was 720 to 790 ps. Each macro clock pin gets its
own BUFx16f from the register tree, because a 25 fF pin on a leaf gave 86 to 135 ps edges.

.. list-table:: Clock figures at placement estimates
   :header-rows: 1

   * - Clock
     - Insertion SS / TT / FF (ps)
     - Skew SS (ps)
   * - dclk
     - 380.5 / 268.4 / 205.3
     - 27.6
   * - fclk
     - 467.7 / 328.6 / 249.0
     - 11.3

fclk misses its 450 ps insertion target by about 18 ps, and dclk meets 380 ps only at the mean.
The own clock check on the routed layout read 388.9 ps (dclk) and 459.2 ps (fclk) at the latest
sink. Both stand in ``signoff/pending``.

Routing
-------

Global routing started with 6,203 tracks of overflow on 3,447 gcell edges and cleared in five
more iterations. Detailed routing converged to no violation. After route, setup was +13.3 ps at
SS and hold +1.0 ps at FF in shift mode (the thinnest, an input port path). Hold-fixing cells were
4.2% of standard-cell area, up from 2.4% after the tree, mostly for shift-mode hold that the tree
stage had not timed.

Sign-off, part
--------------

``signoff run --only`` with the layout and timing checks (build/signoff/partial1) passed
placement, macros, grid, routing, parasitics, electrical, slack, corners, clocks, exceptions and
sdc, with setup +11.8 ps and hold +0.9 ps. It failed on:

- ``structure``: the lockup latches and the unused ``hburst`` and ``hprot`` inputs were not
  listed. They are now listed under ``[[allow]]`` with their reasons.
- ``crossings``: no ``[[crossing]]`` entry existed. Each crossing is now listed with its scheme.
- ``constrained``: ``scan_in`` and ``scan_out`` had no delay in functional mode. They now get the
  waveform budgets and a false path with its reason.

Own checks
----------

The project's own checks found that timing repair in the clock tree stage had rebuffered the
scan enable with an odd number of inverters, so 31 fitter flops took their scan input in
functional mode, and chains 12 and 13 did not shift. The stitched scan enable tree is now held
from every repair. They also found ``scan_out`` unknown after reset in functional mode, since the
last flop of each chain has no reset; each ``scan_out`` is now gated by ``scan_mode``. Idle power
read 1.617 mW against 49.989 mW at full load (3.2%), and SLVT 10.4% of instances.

Not run in this pass: power, IR drop, DRC and LVS of the sign-off command, equivalence, gate-level
simulation and mutants.
