Four-lane derivative (release 1.4)
==================================

Release 1.4 is release 1.3's function with ``LANES`` = 4 and 64-bit sample ports,
implemented from synthesis on an outline of its own. Four runs decided it: a trial
synthesis before the RTL change, a trial layout that found two faults of the flow at one
bank row, the first full pass on the patched RTL, and the sign-off.

.. image:: ../doc/layout_4lane.png
   :width: 800

The picture shows the final layout from M2 to M4, with the 12 macros hatched and the 168
spare cells and 8 tie cells in magenta. The table banks stand back to back along the
north edge, two pairs in the west lane columns and two in the east, and the
accumulators as two pairs on the south edge of the centre column.

First synthesis
---------------

A trial synthesis of release 1.3's sources with ``LANES`` = 4 and the port widths alone
changed gave 25,003 cells and 7,630.3 um2 with the twelve macros, close to the 25,069
cells and 7,634 um2 that the limits took from release 1.0's RTL. The synthesis of the
patched RTL replaces both:

.. code-block:: text

   [FLOW-040] 24970 cells, 5457 of them registers, area 7628.8; the clock of 676 ps is met with 5 ps
   to spare, by an estimate of the layout
   floorplan: 4 lanes, cell area 3776 um2 (lanes 2172, shared 1604), macros 3933 um2
   floorplan: core 164.54 x 74.79 um, utilization 62.6%
   floorplan: lane columns 26.58 um, centre column 58.23 um

The die is 166.70 x 76.95 um, 12,827 um2 against the goal of 12,900. The plan derives
the sizes (section "Floorplan"), and the outline was frozen at them.

Trial layout at one bank row
----------------------------

The flow's scripts took the trial netlist from the floorplan to a routed database in
about a minute, with no overflow, no router violation, +20.6 ps of setup at SS and
+13.2 ps of hold at FF. Two faults showed.

Band. Global placement held the band between the bank rows to 60% density. With one
row, the band the script found was the whole strip below the banks, so the lanes' logic
had 60% of that strip, about 520 um2 per lane column against 543 um2 of lane cells. Lane
1's logic spread into lane 0's column and lane 0's went to the north of the centre
column. The band is now made only where two rows exist. Lane 0's logic still sits in the
north of the centre column after the fix (x 70 to 111 um, its banks at 6 to 23 um),
beside the table bus and the AHB block that read its banks; release 1.0's layout places
lane 0 the same way. Its bank paths have a cycle of their own and met timing, so the
placement stands, and it is listed as a weak point.

Tree stage. With the spare cells placed, timing repair buffered ``sclk`` (a clock only in
shift mode), and the tree stage no longer found the divider:

.. code-block:: text

   Error: cts.tcl, 78 cts: no divider found behind u_clock_reset\/u_dclk_mux\/u_ao

The fclk mux's ``sclk`` input hung on a buffered copy of the net that the dclk mux used.
The stage now compares the muxes' ``sclk`` inputs at their source through repeaters.
Releases 1.0, 1.1, 1.2 and 1.3 were rebuilt with the changed scripts and kept their final
DEFs (sha256 45ce791b..., 15330374..., 84479c97..., ffaefd53...).

First full pass
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - placement
     - -2.4 ps (dclk)
     -
     - 26,839 cells, 168 spare cells in eight groups
   * - clock tree
     -
     -
     - dclk skew 18.7 ps, insertion 283 to 302 ps; fclk skew 12.4 ps (SS)
   * - routing
     - +16.8 ps
     - +13.9 ps
     - no overflow, 0 router violations
   * - ECO stage
     - +21.5 ps
     - +13.9 ps
     - 193 nets routed again, 0 router violations

The early sign-off of the placed DEF passed (lock, placement, constrained, exceptions,
sdc), and the equivalence proof of the routed netlist against the patched RTL gave
EQUIVALENT (exit 0). The RTL of the derivative was frozen after this pass.

Sign-off
--------

``make LEVEL=lane4 signoff_level`` on the layout of commit e975910 (final DEF sha256
a6c7b32a..., the same as the first full pass) passed every check of the sign-off command
but ``record``, which asks for one run with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      6 of 6 items passed
   figures: bench_samples_per_cycle=4 bench_latency_cycles=11 synth_cells=24958 die_area_um2=12827
   power_mw=85.875 setup_slack_ns=0.023878 hold_slack_ns=0.013517 latency_spread_cycles=0
   SIGNOFF FAIL dpd_4lane (not signed off): 28 passed; failed: record

The run with ``--record`` (``signoff run signoff/dpd_4lane.toml --record``) wrote the
derivative's rows into ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS dpd_4lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check, the floorplan check and the views check passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3 (eight lanes, 1.6 GHz)
     - Check
   * - setup at SS
     - +23.9 ps
     - +11.5 ps
     - sign-off ``slack``
   * - hold at FF (func, shift)
     - +13.5 ps, +13.5 ps
     - +10.4 ps, +11.4 ps
     - sign-off ``slack``
   * - static IR drop
     - VDD 2.43%, VSS 2.52% (estimate)
     - VDD 2.19%, VSS 2.39% (estimate)
     - sign-off ``ir``
   * - total power, workload, TT
     - 85.9 mW
     - 173.5 mW
     - sign-off ``power``
   * - idle over full-load cell power
     - 4.7% (1.285 of 27.227 mW)
     - 3.1%
     - own check ``idle_power``
   * - hold-fixing cells
     - 3.62% (165.8 of 4,583.4 um2)
     - 3.47%
     - own check ``hold_cells``
   * - skew dclk, fclk (SS)
     - 23.1 ps, 18.6 ps
     - 21.4 ps, 13.9 ps
     - own check ``clock_tree``
   * - insertion dclk, fclk (SS, latest sink)
     - 296.4 ps, 292.5 ps
     - 322.3 ps, 316.9 ps
     - own check ``clock_tree``
   * - SLVT share
     - 1.8%
     - 9.4%
     - own check ``slvt_share``
   * - coverage, lines and branches
     - 99.47%, 98.65%
     - 99.5%, 98.7%
     - sign-off ``coverage``
   * - mutants caught (control logic)
     - 28 of 30 (18 of 20)
     - 28 of 30 (18 of 20)
     - sign-off ``mutants``

The drop is higher than on the eight-lane part, as the plan expected, and its worst point
lies at lane 0's odd bank in the north row, where the back-to-back pairs put 1.5 times the
macro load per unit length. The idle ratio of 4.7% lies under the plan's bound of 5.1%.

Clean build
-----------

A clean checkout of commit 585d32c, with its build folder empty and HOME unset, ran ``make
signoff`` in 7,154 s (exit 0). It rebuilt all five releases, kept the final DEFs of releases 1.0 to
1.3 and rebuilt release 1.4 to the layout above:

.. code-block:: text

   45ce791b3f6148ae  build/flow/final.def
   153303742601bf70  build/eco1/final.def
   84479c973804209a  build/grade1600/final.def
   ffaefd53ce0f1047  build/eco2/final.def
   a6c7b32a44a5374e  build/lane4/final.def
   SIGNOFF PASS dpd_4lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   idle_power: pass  ratio  idle 1.285 mW is 4.7% of full-load 27.227 mW of standard-cell power at TT (limit 15%)
   own_checks: all passed
   check_floorplan: all passed, 0 open
   check_views: all passed

The other four gave SIGNOFF PASS with their figures of record (``dpd`` 28 passed,
``dpd_eco1`` 29, ``dpd_1600`` 28, ``dpd_1600_eco2`` 29). A clean checkout of the same commit
ran ``.ci/run`` with HOME unset: 29 of 29 steps passed in 1,363 s, the derivative's seven steps
among them (bench 89 s, mutants 209 s, coverage 127 s, routing 94 s, early sign-off 56 s,
floorplan check 7 s, equivalence 105 s).

Not run or not checked
----------------------

- The bench's ADC model converts each pick inside the sample that it is paired with, so
  the half sample by which an odd pick's conversion lies later (specification, section
  "Capture") is not modelled, and no run shows an odd pick needing an offset one less.
- The sweep of each pick at ``cap_offset`` 8, 99 and 191 has the ADC model convert the
  known code sequence rather than ``dac_data``, because the shortest loop through the
  block's own pipeline needs about 94 samples of offset.
- No mutant of the sign-off draw fell in the four-lane pick logic. A variant of the model
  that pairs odd picks with the later sample failed the capture and fitter runs.
