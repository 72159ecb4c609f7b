Parity-protected tables (release 1.7)
=====================================

Release 1.7 is release 1.6 with a parity bit beside each node of the table banks, in the kit's
256 x 34 macros, on an outline of its own. These runs decided it: a trial synthesis of a draft
RTL that showed the die limit at risk, the first synthesis of the RTL that was kept, three
layouts that differ only in the power grid, of which the first two failed sign-off's static
drop, a bench run that found a fault of the RTL, and the sign-off of the layout built after its
fix. The plan "Release 1.7: parity-protected tables" gives the design and its budgets.

.. image:: ../doc/layout_parity.png
   :width: 800

The picture shows the final layout from M2 to M4, with the 20 macros hatched and the 232 spare
and tie cells in magenta. It keeps release 1.6's arrangement: even banks along the north edge,
odd banks along the south edge, lanes 0 to 3 west and 4 to 7 east, and the accumulators as two
back-to-back pairs at the foot of the centre column.

First synthesis
---------------

A draft of the RTL registered every lane's flag, bank and address a second time at the centre
and held the first failure's location in a register of its own before the slots. Its
synthesis (floorplan run in a scratch folder, not kept) gave 40,715 cells and 6,259 um2, 310
um2 over release 1.6, which the 63% outline cannot hold under the die limit of 21,900 um2. The
kept RTL picks the failing lane straight from the lanes' registers, writes the first failure
into the slot that the next count names, and checks table bus reads with lane 0's checker:

.. code-block:: text

   [FLOW-040] 40570 cells, 9095 of them registers, area 13152.5; the clock of 676 ps is missed by
   16 ps, at dclk, fclk by 10 ps, by an estimate of the layout
   floorplan: 8 lanes, cell area 6204 um2 (lanes 4565, shared 1639), macros 7125 um2
   floorplan: the core keeps the size that the settings give
   floorplan: core 215.89 x 98.01 um, utilization 63.0%
   floorplan: lane columns 20.81 um, centre column 49.44 um

Against release 1.6 (39,179 cells, 5,949 um2) the parity logic adds 1,391 cells, 434 of them
registers, and 255 um2: 187 um2 in the lanes and 68 um2 in the shared units, against the plan's
estimate of 1,230 cells and 246 um2. The estimated misses are the multiply paths of the lanes
and the fitter that release 1.6's synthesis also reported, and they close in layout.

At 63% and 2.2 : 1 this cell area asks for a core 363.1 rows tall. The floorplan's own rule
rounds up to 364 rows, which gives a die of 21,934 um2, so the outline was frozen on 363 rows
(98.01 um) at the width that gives 63% on them: 215.892 um, 2.203 : 1, and a die of 218.052 x
100.170 um = 21,842 um2 (review row T1).

Power grid
----------

The first full pass routed with no overflow and no router violation, and met timing (setup
+15.5 ps at SS, hold +10.0 ps at FF after the ECO stage). Sign-off's power and static drop over
the window of full traffic (``--only power,ir``) gave 181.08 mW against the goal of 182.0 mW,
but failed the drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 338 s
           fail drop/VDD: 3.1917 % (at most 3), 22.3 mV at u_lane[7].u_lane/u_even/u_ram (212.473, 78.24)
           fail drop/VSS: 3.401 % (at most 3), 23.8 mV at u_lane[7].u_lane/u_even/u_ram (212.473, 77.856)

Release 1.6 read 2.25% at the same bank. Every supply strap is placed from the core's west
edge at a fixed pitch, and the core grew by 4.9 um to the east. The last M9 pair stood 15 um
from the east edge (the M8 and M9 mesh steps at 21.6 um), and the second run stepped the mesh at
20.8 um, which puts an eleventh pair over lane 7. VSS fell to 3.11%, VDD stayed at 3.17%. Both
banks of lane 7 and of lane 6 had the largest drops, and their maps showed the drop at the M5
strap over each bank. Each bank draws its current up through one M5 pair into M6, and the M7
straps (10.8 um pitch, 1.0 um from the west edge) ended at 207.3 um, west of lane 7's banks,
so that current ran 5 um through M6 to reach M7. The third run centres the M7 straps on the core
(4.76 um from the west edge):

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Drop VDD
     - Drop VSS
     - Worst point
     - power_mw
   * - first pass
     - release 1.6's
     - 3.19%
     - 3.40%
     - lane 7, even bank
     - 181.08
   * - second
     - mesh at 20.8 um
     - 3.17%
     - 3.11%
     - lane 7, even bank
     - 180.93
   * - third
     - mesh at 20.8 um, M7 centred
     - 2.01%
     - 2.22%
     - a clock buffer at (175.9, 37.5); lane 6's cells at (184.1, 98.8)
     - 181.23

In the third run the worst bank is lane 6's even bank with 1.98% on VDD, and lane 0's odd bank
reads 1.27% on VDD and 1.40% on VSS. The grid's pitch and offsets are settings, and their
defaults keep the earlier releases' grids: release 1.0 rebuilt from a scratch folder to its
final DEF 45ce791b.

Power in the window
-------------------

The tables below were generated by ``scripts/power_breakdown.py`` from the release layout's sign-off
with ``--record`` (``report.json`` and ``power/instances.tsv``), beside release 1.6's sign-off of record.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.6 (mW)
     - Release 1.7 (mW)
     - Change
   * - table banks, views
     - 66.15
     - 66.17
     - +0.02
   * - macro estimates added by sign-off
     - 54.00
     - 57.04
     - +3.04
   * - accumulator macros, views
     - 13.34
     - 13.33
     - 0
   * - eight lanes
     - 33.42
     - 34.66
     - +1.24
   * - clock and reset (tree buffers and gates)
     - 5.31
     - 5.96
     - +0.65
   * - fitter
     - 2.49
     - 2.40
     - -0.09
   * - capture, AHB, configuration, table bus, scan
     - 1.43
     - 1.49
     - +0.06
   * - parity report
     - 0
     - 0.02
     - +0.02
   * - power_mw
     - 176.13
     - 181.09
     - +4.96

The parity logic costs about 1.9 mW of standard-cell power in the window: 1.24 mW in the lanes,
where the check's flops clock with every sample, and 0.65 mW in the clock tree, which drives 434
more sinks. The plan expected about 1.3 mW. The goal is met by 0.91 mW. The third grid run, on the
RTL before the fix of commit 11081d3, read 181.23 mW with 1.62 mW in the lanes and 0.43 mW in the
tree, which gives an idea of the spread between layouts. The own check ``idle_power`` on the release
layout reads 44.37 mW of standard cells at full load and 1.415 mW idle, 3.2% (limit 15%).

Bench
-----

The bench patch, written from the specification, ran its twelve runs with the parity phases on the
RTL of commit 4e3132d through sign-off's bench check: eleven passed, and the fitter run failed at its
last check. A word whose sample in one lane read a failing word was sent while the fitter was in
SOLVE; ``TABLE_PARITY`` and ``PARITYLOC`` (0x15C1, lane 1, odd bank, word 112) were set, but the block
was applied anyway, and ``BLOCKS`` read 0x0A where 0x09 was due. The fitter's restart named SOLVE, but
the SOLVE branch of its state machine never acted on it. Commit 11081d3 fixes the branch, and the
twelve runs pass (``make LEVEL=parity bench``: bench 18 of 18 items). The stored-bit faults pass as the
own check ``parity_flips`` (32 flips over the eight lanes, both banks and both halves, two lanes in
one cycle, AHB reads and apply), and ``parity_flips_fault``, which lets failing samples through
corrected, fails it.

Sign-off
--------

``make LEVEL=parity signoff_level`` on commit 115c3ca rebuilt the layout from synthesis (40,568
cells, 6,211 um2, 63.0% on the frozen core) with no overflow and no router violation. Its sign-off
failed on the configuration alone: the power check did not find the workload run under the name
that the configuration gave, and the mutant runs could not build the fault bench listed as an
extra bench, since they build the design so that its reach into the macros finds nothing. With the
configuration fixed (commit ce7b81e), the sign-off with ``--record`` on the same layout (final DEF
sha256 19fcb1e2...):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      28 of 30 caught (19 of 20 in control logic)
   PASS  coverage     lines 99.275 %, branches 97.523 %
   PASS  power        181.1 mW on the run test=workload,parity, mode func, corner TT
   PASS  ir           drop/VDD 1.9759 %, 13.8 mV at u_lane[6].u_lane/u_even/u_ram (191.305, 78.24)
                      drop/VSS 2.0803 %, 14.6 mV at clkbuf_leaf_103__03701_ (184.194, 29.7)
   PASS  goals        die_area_um2 21842 (at most 21900), power_mw 181.09 (at most 182)
   SIGNOFF PASS dpd_parity: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +14.0 ps at SS (lane 1's input code into its column address) and hold +12.2 ps (func, FF)
and +9.9 ps (shift, FF, a west input register against the tester's 0 ps). The own checks of the
same run passed: dclk skew 45.2 ps and fclk 36.7 ps at SS, insertion 327.3 and 318.9 ps, hold cells
4.08%, idle 3.2%, SLVT 4.8%, scan shift through all 16 chains, scan exit, the four-state check and
``parity_flips``; the floorplan check (pin order included) and the views check (at most 15.3 ps
pessimistic) passed too. ``make LEVEL=parity equivalence`` proved the routed netlist equal to the
patched RTL. The survivors are the three of release 1.6, with the same reasons.

Pins spread over the edges (not kept)
-------------------------------------

The release layout keeps release 1.0's pin order by placing each edge's pins as one ordered group,
which packs the 130 north pins into 12.4 um (release 1.0 spreads them over 39.5 um); the west, east
and south pins stand in windows like release 1.0's. A layout built by commit e6b5366 placed every pin
at release 1.0's share of its edge instead, on the nearest track, so the north pins spanned 40.5 um.
It passed sign-off (SIGNOFF PASS with ``--record``: setup +22.3 ps at SS, hold +9.8 ps func FF and
+10.0 ps shift FF, 181.15 mW, static drop 2.06% and 2.08%), but the own clock tree check failed:

.. code-block:: text

   clock_tree: FAIL  skew/dclk/SS  62.1 ps (limit 60), u_lane[3].u_lane/u_odd/u_ram/clk to
   u_lane[0].u_lane/u_interp/c_carry_s6[1]$_DFF_P_/CLK
   clock_tree: pass  insertion/dclk/SS  339.9 ps at the latest sink (limit 380), mean 311.1 ps

The tree builder had balanced dclk to 25.1 ps and kept 27.5 ps for routing, within its bound of 50
ps, and the routed tree put lane 0's interpolator registers, at the west end, 28.8 ps behind the
mean. The tree of release 1.6, built to a 75 ps edge, has little room at this size (48.3 ps in
release 1.6, 45.2 ps in the packed layout). Commit 91d355d restores the packed placement, whose
layout rebuilds to the final DEF of record, and the spread pins are left as a weak point.

What was not run
----------------

No run of ``make signoff`` over all eight levels was made at one commit. A clean checkout of commit
e6b5366 rebuilt releases 1.0 to 1.6 with ``make final`` to their released final DEFs, with the shared
scripts changed for release 1.7, but no sign-off ran on them.
