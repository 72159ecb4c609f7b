Release 1.0
===========

Release 1.0 is the layout of the 63% outline with the reset copies of review row K1. The
release run was built from a clean clone of commit cd89b5f, with an empty ``build/``:

.. code-block:: sh

   git clone REPOSITORY dpd && cd dpd && git checkout cd89b5f
   make signoff

``make signoff`` ran synthesis, the flow to GDS with the ECO, the flow's extraction, the final
timing, the hand-off views and the layout picture, then the whole sign-off command and the own
checks. It took 26.5 minutes (1,587 s) on four layout threads. The synthesized netlist and the
final DEF had the same SHA-256 as those of the run on 5095ea5 from which ``runs/signoff.csv`` was
recorded (final DEF 45ce791b3f61...), so the flow repeats exactly at a fixed thread count. The
commits after cd89b5f change only this record, the README, the table of runs, the integration
notes, the CI script and the make targets that it calls (a check that the team tools are present,
and the equivalence target's name), so they rebuild the same layout.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      6 of 6 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=39963 die_area_um2=20879 core_area_um2=20212 cell_area_um2=7187.4
            power_mw=160.15 setup_slack_ns=0.019092 hold_slack_ns=0.012012 latency_spread_cycles=0

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +19.1 ps, ``u_lane[3]`` corner register to the interpolator's difference stage
   * - hold, func, FF
     - +12.0 ps, ``hwdata[6]`` to a shadow register
   * - hold, shift, FF
     - +13.5 ps, ``dac_word[120]`` to a scan input of lane 7
   * - static IR drop
     - VDD 2.03%, VSS 2.23% (estimate)
   * - power, TT, workload
     - 160.1 mW
   * - coverage
     - 99.2% of lines, 97.9% of branches
   * - mutants
     - 28 of 30 caught, 18 of 20 in control logic; survivors 17, 25, 98 and 102
   * - die area
     - 20,879 um2 (goal at most 21,000)

Own checks
----------

Every own check of ``make own_checks`` passed, and the floorplan check after it.

.. code-block:: text

   clock_tree: pass  skew/dclk/SS  20.2 ps (limit 60)
   clock_tree: pass  insertion/dclk/SS  315.3 ps at the latest sink (limit 380), mean 301.2 ps
   clock_tree: pass  skew/fclk/SS  16.2 ps (limit 60)
   clock_tree: pass  insertion/fclk/SS  312.5 ps at the latest sink (limit 450), mean 301.5 ps
   hold_cells: pass  hold_area  hold cells are 3.44% of standard-cell area (limit under 7%)
   idle_power: pass  ratio  idle 1.494 mW is 3.1% of full-load 48.620 mW of standard-cell power at TT (limit 15%)
   slvt_share: pass  slvt  4.9% of instances are SLVT (limit 25%)
   outline: pass  die  213.03 x 98.01 um, 20879.1 um2
   flat_timing: pass  setup/func/SS/dclk  WNS     19.1 ps
   flat_timing: pass  hold/func/FF/hclk  WNS     13.3 ps
   flat_timing: pass  hold/shift/FF/sclk  WNS     13.5 ps
   scan_shift: pass  coverage  8549 of 8549 scan flops on a chain, 0 on none, 0 on two
   xcheck: pass  netlist/dac_valid  known after reset
   check_floorplan: pass  utilization  62.9% at the start against 63% (67.3% placed)
   own_checks: all passed

The flat timing check read hold 1.3 ps better than sign-off at FF in the functional mode
(13.3 ps on the same AHB path against 12.0 ps) and agreed with it on setup at SS and shift hold at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole sign-off (3329903)
     - Release 1.0
   * - core
     - 229.28 x 104.22 um
     - 210.87 x 95.85 um
   * - starting utilization
     - 53.2%
     - 62.9%
   * - setup, SS
     - +24.5 ps
     - +19.1 ps
   * - hold, FF
     - +8.7 ps
     - +12.0 ps
   * - insertion dclk, fclk (SS, latest sink)
     - 323.7 ps, 315.9 ps
     - 315.3 ps, 312.5 ps
   * - hold-fixing cells
     - 3.17%
     - 3.44%
   * - idle ratio
     - 2.8%
     - 3.1%
   * - IR drop VSS
     - 2.29%
     - 2.23%

Confirmation at the release record's commit
-------------------------------------------

A second clean clone, of 579323d, which adds this record, the README and the integration notes,
ran ``make signoff`` again in 29.5 minutes (1,771 s) beside the CI run. It ended SIGNOFF PASS
(29 passed), every own check and the floorplan check passed, and the synthesized netlist, the
final DEF and the layout picture had the same SHA-256 as in the release run. A third clean clone
of 579323d ran ``.ci/run`` with ``HOME`` unset: 11 of 11 steps passed in 891 s.

``check_views`` did not run in these clones. It ran on the identical layout of 5095ea5, where
every arc was within 0.7 ps optimistic and 14.5 ps pessimistic at SS, and its fault test failed
on the changed arc as it must.
