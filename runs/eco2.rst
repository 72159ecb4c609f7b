ECO 2: direction of clipped codes, in metal
===========================================

Release 1.3 adds ``CLIP_HIGH`` and ``CLIP_LOW`` (``EVENTS`` bits 4 and 5) to the routed
database of release 1.2 from the grade's spare cells, as the plan "ECO 2: direction of
clipped codes" describes. ``make LEVEL=eco2`` builds it in ``build/eco2/`` from release
1.2's final database, which make rebuilds first from the frozen scripts (final DEF sha256
84479c97...).

Attempts
--------

Each attempt changed only the spare map (``eco2/spare_map.tcl``) and ran the change stage
again on the same start. Figures are the flow's timing on its extraction of the routed
DEF (setup at SS, hold at FF in the functional and shift modes); the nets are those whose
pins changed. Power and the sign-off lines were read only on the last attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spare map
     - WNS (ps)
     - TNS (ps)
     - Hold func / shift (ps)
     - Nets routed
     - Spares used
   * - 1
     - each lane in a lane group, chained west (lanes 2, 1, 0) and east (6, 7, 5) into an
       OR5 per direction; toggle's next value = reset_n & XNOR(toggle_n, seen & done)
     - -108.7
     - -177.8
     - +10.9 / +11.5
     - 135
     - 80
   * - 2
     - lanes 2 and 6 straight to the OR5; lanes 1 and 0 from the netlist's own inverters;
       the pending flags folded into a chain; the reset folded into the toggle's early
       inputs (one gate less after ``seen``)
     - -20.3
     - -27.4
     - +10.9 / +11.6
     - 134
     - 75
   * - 3
     - lane 1 straight to the OR5 with the high pending flag; lane 0's high term in the
       north AO332 and its low term with lane 2's and the low pending flag
     - -19.8
     - -19.8
     - +10.8 / +11.5
     - 134
     - 74
   * - 4
     - lane 0's top bit taken from its first inverter rather than its third
     - +8.7
     - 0
     - +10.8 / +11.4
     - 134
     - 74
   * - 5 (review row S4)
     - bit 4's read gate in the west centre group, 25 um from its flop
     - +11.5
     - 0
     - +10.8 / +11.4
     - 134
     - 74

Attempt 1 failed on the lanes whose output flops lie at the die's south corners. Lane 2's
top bit left its flop with 11.3 fF on the flop's weak inverted output (163 ps), then passed
three AO21 stages and 56 um to the east centre group before the OR5, the flip gate, the
XNOR and the AND:

.. code-block:: text

   u_lane[2].u_lane/u_interp/out_code[13]$_DFF_P_/QN   11.3 fF  182.5  162.9   495.2
   spare_lane1_INVx2_2/Y                                         35.8   531.0
   spare_lane1_AO21x1_1/Y                                        58.9   589.8
   spare_lane2_AO21x1_1/Y                                        64.8   654.7
   spare_lane3_AO21x1_1/Y                              10.8 fF   95.1   749.8
   spare_centre_east_OR5x1_1/Y                                  105.8   855.5
   ...                                                            (XNOR, AND)   986.3
   spare_centre_east_SDFHx1_2/D   required 877.6   slack -108.7

The lane branch reaches its flops about 50 ps after the free branch reaches the spare
flops, so a path has about 545 ps. Attempts 2 to 4 each took a stage or a weak driver off
the late inputs, reading the slack of each OR input after every run: lane 1 was next
(-20.3, through its own inverter with 9.4 fF and two more gates), then lane 0's top bit,
which the routed netlist inverts three times on its way east (-19.8). After attempt 4 the
tightest inputs were lane 4 (+9.2) and lane 7 (+20.2). The review (row S4) moved bit 4's
read gate, and the routing that followed left +11.5 ps.

Result
------

The last attempt connects 74 of the 146 spare cells and routes 134 nets with no router
violation and no antenna net, in about a minute. The change stage compares every cell's
master, place and orientation with the start and stops if one differs. The final stage
placed no fill, since no site was freed.

.. code-block:: text

   eco2_change: 199768 cells in the start database, fill included
   eco2_change: 74 spare cells connected, 74 new nets
   eco2_change: chain 12 from 580 to 584 cells, output inversion 1
   eco2_change: chain 15 from 237 to 247 cells, output inversion 0
   eco2_change: no cell added, removed, moved or resized
   eco2_change: 134 nets to route
   eco2_change: 0 router violations, 0 antenna nets

Equivalence. eqcheck could not pair the 14 spare flops with the RTL's registers and
ended without an answer twice (exit 2). With the list of the register that each spare
flop holds (review row S1), it proved the routed netlist equal to the patched RTL:

.. code-block:: text

   ladder_names: 14 registers take their layout names in build/eco2/eq/run/in/stages/ladder.txt
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Hand-off. The LEF equals release 1.2's (``diff -q`` is empty). The per-layer comparison of
the two GDS files finds every placed cell equal and M1 (the landing pads of new V1 vias),
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 changed; V7, M8, V8 and M9 are equal.

Sign-off
--------

``signoff run signoff/dpd_1600_eco2.toml --record`` on the layout built by commit 766d230
(final DEF sha256 ffaefd53...), sources of commit 98c246c:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  goals        9 of 9 items passed
           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
           nets_rerouted 140 (at most 350)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    19 of 19 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS dpd_1600_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS (sign-off)
     - +23.3 ps
     - +11.5 ps
   * - TNS
     - 0
     - 0
   * - Hold at FF, func / shift (sign-off)
     - +11.8 / +13.1 ps
     - +10.4 / +11.4 ps
   * - Nets routed again (sign-off)
     -
     - 140 (plan 175, goal 350)
   * - Spare cells used
     - 0 of 146
     - 74 of 146, ties untouched
   * - Power at TT on the workload
     - 173.5 mW
     - 173.5 mW
   * - IR drop VDD / VSS
     - 2.19 / 2.39%
     - 2.19 / 2.39%
   * - Coverage, lines / branches
     - 99.2 / 98.0%
     - 99.5 / 98.7%
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The worst setup path of release 1.3 is a new one (lane 7's top bit into the low toggle);
the grade's worst, the waveform inputs, keeps its +23.3 ps. The worst hold moved with the
clock stubs on two hclk leaves (review row S4). Sign-off's nets routed again (140) count
the 134 changed nets and six that the detailed router moved.

Own checks on the same layout, all passed: insertion delay at SS 322.3 ps (dclk) and
316.9 ps (fclk) at the latest sink, skew 21.4 and 13.9 ps, hold cells 3.47% of cell area,
idle 3.1% of full-load power, SLVT 9.4% of instances, flat timing in both modes, the scan
shift through every chain on release 1.3's chain list, and the four-state check. The scan
shift check's fault tests fail as they must, the new one on an unused spare flop clocked
from ``clknet_leaf_32_dclk_tree`` and left off the chains:

.. code-block:: text

   scan_shift: FAIL  coverage  8582 of 8583 scan flops on a chain, 1 on none (spare_lane0_SDFHx1_1), 0 on two
   scan_shift_fault: the check failed the bad input on coverage, as it must

Release 1.2's chain list fails on release 1.3's netlist, as it must (14 flops on none).
The floorplan check passed on the routed DEF against the grade's floorplan (63.2% at the
start, 69.3% placed), and the views check passed at SS, TT and FF (at most 0.5 ps
optimistic and 15.7 ps pessimistic, within 2 and 25 ps).

Not run: release 1.2's bench on release 1.3's netlist. Release 1.3's bench keeps release
1.2's checks, widened to bits 4 and 5, and sign-off's gate simulation passed all twelve
runs on the synthesized and the final netlist from three random starts and from all ones.

CI
--

A clean checkout of ccf8456 ran ``.ci/run`` with HOME unset: 22 of 22 steps passed in about
25 minutes. ECO 2's steps follow the grade's in their group:

.. code-block:: text

   ci: step eco2_bench passed in 119 s
   ci: step eco2_route passed in 46 s
   ci: step eco2_early passed in 127 s
   ci: step eco2_equivalence passed in 19 s
   ci: 22 passed, 0 failed

Clean build
-----------

A clean checkout of 8172985 ran ``make signoff``. Releases 1.0, 1.1 and 1.2 rebuilt to their
released final DEFs (45ce791b..., 15330374..., 84479c97...) and passed, each with SIGNOFF PASS and
every own check, the floorplan check and the views check. Release 1.3 then stopped at its first
step (98 minutes in all, exit 2):

.. code-block:: text

   Error: change.tcl, 392 couldn't open ".../build/eco2/scan_chains.txt": no such file or directory

In a clean checkout nothing had made ``build/eco2`` before the change stage, which the working
build had from earlier steps, and the sign-off run would also have lacked the patched sources and
the reference netlist, which the change stage does not read. Commit 85760ce makes the folder and
52b2f0c builds both ahead of the level's sign-off. The same checkout, updated to 52b2f0c, then ran
``make LEVEL=eco2 signoff_level`` from an empty ``build/eco2`` on its rebuilt grade (30 minutes,
exit 0): the final DEF equals the layout of record (sha256 ffaefd53...), sign-off gave SIGNOFF PASS
(29 passed, the record compared), and every own check, the floorplan check, the views check and
the release comparison passed.

A clean checkout of 094bc10, with the build folder empty, then ran ``make signoff`` through all four
levels in 112 minutes (exit 0). The final DEFs kept their hashes (45ce791b..., 15330374...,
84479c97... and ffaefd53...), and every own check, the floorplan check and the views check passed on
each level. From its log:

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_1600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 113 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS dpd_1600_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   compare_release: LEF equal to release 1.2's
   gds_layers: placed cells equal, 199768 instances
   make signoff exit 0 after 6720 s

Release 1.3's frozen items read 0 changes for ports, pins, pin order, outline, base layers and
clock tree (beyond the 14 listed sinks), and its goals 0 cells added, removed, moved or resized and
140 nets routed again (at most 350). Its figures equal those of the sign-off of record: setup
+11.5 ps at SS, hold +10.4 ps (func, FF) and +11.4 ps (shift, FF), 173.5 mW.
