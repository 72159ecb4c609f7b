Release 1.5: the 1.48 GHz part at lower power
=============================================

Release 1.5 is release 1.1's function implemented again from synthesis with clock gates on
the macros, on the lanes' table bus registers and on a five-row delay store, on release 1.0's
outline and pins. Three runs decided it: the bench on the patched RTL, a first full pass with
its sign-off, which missed the skew limit in an own check, and a second full pass after the
review's fixes. The breakdown before any change is in the record "Power breakdown of release
1.1".

.. image:: ../doc/layout_lp.png
   :width: 800

The picture shows the final layout from M2 to M4, with the 20 macros hatched and the 232
spare cells and tie cells in magenta, in a group in the band of each lane, two in the centre
column and two beside the AHB pins.

Bench on the patched RTL
------------------------

The twelve runs of release 1.1's bench passed unchanged on release 1.1's sources with
``lp/rtl.patch`` (commit 836f51b), with eight samples per cycle and a latency of 11 for every
word:

.. code-block:: text

   figures: bench_power_from_ns=8797 bench_power_to_ns=10825 bench_samples_per_cycle=8
   bench_latency_cycles=11 bench_clip_event_hclk_cycles=4

First full pass
---------------

Synthesis gave 39,428 cells (release 1.1: 40,086) with 36 clock gates, six more at the root
and 24 at the macros. The first attempt at the tree stage stopped: the flow holds every clock
gate as it stands, so the clock pin of a macro's gate could not be taken off its net. The
stage now clears the hold on that one gate while it moves it. The layout then routed without
overflow or router violation at +14.4 ps of setup at SS and +10.2 ps of hold at FF.

Sign-off passed every check but the record (28 passed), and gave 105.71 mW against the goal
of 152.0. The own check ``clock_tree`` failed:

.. code-block:: text

   clock_tree: dclk/SS: 8125 registers and 16 macro pins, arrivals 296.2 to 357.4 ps, mean 305.7 ps
   clock_tree: FAIL  skew/dclk/SS  61.2 ps (limit 60), u_lane[5].u_lane/bus_wdata_s1[31]$_DFF_P_/CLK
   to u_lane[3].u_lane/u_even/u_ram/clk

Each macro gate stood where release 1.0 put a BUFx16f, fed from the net above the nearest
register leaf. At SS the RVT ICGx4 took 73 to 83 ps from its clock pin (252.3 to 299.5 ps)
to the macro pin (328.6 to 386.2 ps), about twice the buffer's delay, so every bank clock pin
came about 50 ps after the mean register. Hold cells rose from 2,988 to 4,173 (4.62% of cell
area), most of them on the bank inputs. The review of the plan found the same fault (row P1
in the review table) and three more (P2 to P4).

Second full pass
----------------

Fixes, all in one run:

- Each macro gate is fed from the net one level above the leaf feed and takes the LVT flavour
  of the root cells (commit 8819248).
- The store's row pointer returns to a single row within five lane edges from any value that
  scan shift leaves (review row P3, commit 48bf6f1). This is the one change of the release's
  RTL after its first full pass.

Sign-off passed every check with ``--record`` (28 passed, SIGNOFF PASS), and every own check,
the floorplan check and the views check passed:

.. code-block:: text

   clock_tree: dclk/SS: 8125 registers and 16 macro pins, arrivals 292.9 to 321.9 ps, mean 307.6 ps
   clock_tree: pass  skew/dclk/SS  29.0 ps (limit 60)
   clock_tree: pass  skew/fclk/SS  17.8 ps (limit 60), u_fitter/u_acc_3/u_ram/rclk to
   u_fitter/corner_valid$_DFF_P_/CLK
   hold_cells: pass  hold_area  hold cells are 3.40% of standard-cell area (limit under 7%)
   idle_power: pass  ratio  idle 1.514 mW is 3.3% of full-load 45.569 mW of standard-cell power at TT
   SIGNOFF PASS dpd_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bank clock pins now come 14 ps after the mean register at SS, and the hold cells fell back
to 3,014, about release 1.1's count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First pass
     - Second pass
   * - ``power_mw`` (sign-off, TT, whole workload run)
     - 160.19
     - 105.71
     - 106.16
   * - setup at SS (sign-off)
     - +12.6 ps
     - +25.0 ps
     - +16.6 ps
   * - hold at FF, func / shift (sign-off)
     - +10.5 / +11.3 ps
     - +10.4 / +12.5 ps
     - +11.5 / +12.8 ps
   * - dclk / fclk skew at SS (own check)
     - 20.2 / 16.2 ps
     - 61.2 / 57.4 ps
     - 29.0 / 17.8 ps
   * - hold cells (own check)
     - 3.44%
     - 4.62%
     - 3.40%
   * - standard-cell power in the window of sustained traffic (own check)
     - 48.67 mW
     - 45.25 mW
     - 45.57 mW
   * - IR drop, worst rail (sign-off, estimate)
     - 2.23%
     - 1.73%
     - 1.60%
   * - mutants caught (sign-off)
     - 28 of 30
     - 29 of 30
     - 29 of 30

Clean run
---------

A clean checkout of commit a14002a, with its build folder empty and HOME unset, ran ``make
signoff`` in 152 minutes (exit 0), with SIGNOFF PASS on all six configurations and every own
check, the floorplan check and the views check passing on each. Release 1.5's final DEF came out
equal to the layout of the second full pass (sha256 6fc65de5...), as it did in a clean checkout's
run of the release's CI steps, and the five earlier final DEFs kept their hashes:

.. code-block:: text

   45ce791b3f6148ae build/flow/final.def
   153303742601bf70 build/eco1/final.def
   84479c973804209a build/grade1600/final.def
   ffaefd53ce0f1047 build/eco2/final.def
   a6c7b32a44a5374e build/lane4/final.def
   6fc65de515bc13b8 build/lp/final.def
   SIGNOFF PASS dpd_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A clean checkout of commit 2244828 (documents only after a14002a) ran ``.ci/run`` with HOME
unset: 34 of 34 steps passed in 21 minutes, with release 1.5's group (bench 93 s, routing 104 s,
early sign-off 68 s, floorplan check 10 s, equivalence 79 s) beside the ECO's and the grade's.

Measures and their gains
------------------------

Each gain is the difference between release 1.1's and release 1.5's figures for the cells
that the measure touches, from the two sign-off runs' ``power/instances.tsv`` (whole run), and
for the standard cells in all from the own check ``idle_power`` (the window of sustained
traffic, 8,797 to 10,825 ns).

.. list-table::
   :header-rows: 1

   * - Measure
     - Cells measured
     - Whole run, 1.1 to 1.5 (mW)
     - Window, 1.1 to 1.5 (mW)
   * - Bank clock gates
     - the 16 table banks
     - 65.69 to 15.19 (-50.50)
     - 65.73 to 65.73 (0)
   * - Accumulator port gates
     - the 4 accumulators
     - 3.83 to 3.05 (-0.78)
     - 16.46 to 13.21 (-3.25)
   * - Table bus register gate
     - the 600 bus input and write data flops
     - 1.01 to 0.19 (-0.82)
     - 1.08 to 0.00 (-1.08)
   * - Sample delay store
     - code, markers and read flag of stages 1 to 8 (1,088 flops)
     - 3.25 to 1.91 (-1.34)
     - 3.27 to 1.92 (-1.35)
   * - Clock tree
     - clock buffers and root gates
     - 6.02 to 5.30 (-0.72)
     - 6.90 to 5.97 (-0.93)
   * - Cost of the macro gates
     - the 24 gates beside the macros
     - +0.10
     - +0.41
   * - Hold and all other cells
     -
     - 26.39 to 26.43 (+0.04)
     - 37.43 to 37.28 (-0.15)
   * - Total of the views
     -
     - 106.19 to 52.16 (-54.03)
     - 130.87 to 124.51 (-6.35)

Sign-off adds 54.0 mW of macro estimates to the views' total, so the sign-off figure fell from
160.19 to 106.16 mW. On the window of sustained traffic the same sum is 184.9 and 178.5 mW.
The standard cells alone fell from 36.67 to 33.92 mW over the whole run and from 48.67 to
45.57 mW (6.4%) in the window.

Most of the sign-off figure's gain comes from the bank gates in the start-up share of the run,
where the banks are clocked but not accessed (review row P2). Under sustained traffic every
sample reads both banks, the bank gates save nothing, and the release draws 6.35 mW less than
release 1.1: the accumulator gates, the bus gate, the delay store and the smaller clock load.
The plan expected 3.8 mW under sustained traffic. The bus gate and the store came close to
their estimates and the clock tree slightly under it. The accumulator gates gave 3.25 mW
against 0.3, because in release 1.1 the accumulators' clocks run on every fclk cycle of the
window, which the whole-run breakdown did not show.

The window figures come from ``scripts/power_instances.tcl``, which gives every instance its
power at TT from the own check ``idle_power``'s dump of the window (``workload_activity.tcl``),
on each release's final DEF and SPEF; the whole-run figures come from each sign-off run's
``power/instances.tsv``. Given an activity file with a net that the layout lacks, the script
fails (``FAIL  activity ... 1 names of the dump not found``), as it must.

The tables below were generated by ``scripts/power_breakdown.py`` from release 1.5's sign-off
run and from the two window tables.

Release 1.5
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - mW
   * - power_mw
     - 106.16
   * - internal_power_mw
     - 36.53
   * - switching_power_mw
     - 13.01
   * - leakage_power_mw
     - 2.62
   * - clock_power_mw
     - 5.41
   * - sequential_power_mw
     - 15.50
   * - combinational_power_mw
     - 13.02
   * - macro_power_mw
     - 72.24
   * - macro estimates added by sign-off
     - 54.00

By unit (macros apart; the sign-off total adds the macro estimates to these)

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - table banks
     - 16
     - 13.05
     - 0.07
     - 15.19
     - 14.3%
   * - clock and reset
     - 1440
     - 2.51
     - 3.78
     - 6.29
     - 5.9%
   * - lane 7
     - 4103
     - 2.29
     - 1.15
     - 3.45
     - 3.3%
   * - lane 0
     - 4086
     - 2.15
     - 1.20
     - 3.35
     - 3.2%
   * - lane 5
     - 3951
     - 2.15
     - 1.12
     - 3.27
     - 3.1%
   * - lane 2
     - 3972
     - 2.15
     - 1.07
     - 3.23
     - 3.0%
   * - lane 4
     - 3958
     - 2.14
     - 1.07
     - 3.21
     - 3.0%
   * - lane 1
     - 3922
     - 2.10
     - 1.06
     - 3.17
     - 3.0%
   * - lane 6
     - 3889
     - 2.09
     - 1.04
     - 3.14
     - 3.0%
   * - lane 3
     - 3857
     - 2.09
     - 1.00
     - 3.09
     - 2.9%
   * - accumulator macros
     - 4
     - 2.51
     - 0.02
     - 3.05
     - 2.9%
   * - capture
     - 3767
     - 0.57
     - 0.12
     - 0.69
     - 0.6%
   * - fitter
     - 6232
     - 0.30
     - 0.21
     - 0.52
     - 0.5%
   * - table bus
     - 485
     - 0.21
     - 0.04
     - 0.25
     - 0.2%
   * - AHB
     - 1404
     - 0.11
     - 0.01
     - 0.12
     - 0.1%
   * - configuration
     - 496
     - 0.10
     - 0.01
     - 0.11
     - 0.1%
   * - scan
     - 373
     - 0.01
     - 0.01
     - 0.01
     - 0.0%
   * - unattributed
     - 10
     - 0.00
     - 0.01
     - 0.01
     - 0.0%
   * - spares
     - 232
     - 0.00
     - 0.00
     - 0.00
     - 0.0%

By cell class

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - macros
     - 20
     - 15.56
     - 0.10
     - 18.24
     - 17.2%
   * - flops and latches
     - 8594
     - 13.37
     - 2.12
     - 15.50
     - 14.6%
   * - combinational
     - 30523
     - 4.80
     - 5.31
     - 10.13
     - 9.5%
   * - clock buffers and gates
     - 746
     - 1.98
     - 3.43
     - 5.41
     - 5.1%
   * - timing repair buffers
     - 3068
     - 0.45
     - 1.86
     - 2.32
     - 2.2%
   * - hold buffers
     - 3014
     - 0.38
     - 0.19
     - 0.56
     - 0.5%
   * - spares
     - 232
     - 0.00
     - 0.00
     - 0.00
     - 0.0%

Lane logic by class, all lanes (mW)

- flops and latches: 13.91
- combinational: 9.79
- timing repair buffers: 1.79
- hold buffers: 0.35
- clock buffers and gates: 0.08


Release 1.1, window
~~~~~~~~~~~~~~~~~~~

Total of the instances: 130.87 mW

By unit (macros apart; the sign-off total adds the macro estimates to these)

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - table banks
     - 16
     - 63.67
     - 0.00
     - 65.73
     - 50.2%
   * - accumulator macros
     - 4
     - 15.95
     - 0.00
     - 16.46
     - 12.6%
   * - clock and reset
     - 1423
     - 3.05
     - 4.97
     - 8.02
     - 6.1%
   * - lane 7
     - 4178
     - 3.03
     - 1.66
     - 4.69
     - 3.6%
   * - lane 6
     - 4062
     - 2.89
     - 1.64
     - 4.53
     - 3.5%
   * - lane 0
     - 4090
     - 2.77
     - 1.70
     - 4.47
     - 3.4%
   * - lane 4
     - 3981
     - 2.87
     - 1.54
     - 4.42
     - 3.4%
   * - lane 2
     - 3994
     - 2.82
     - 1.56
     - 4.39
     - 3.4%
   * - lane 1
     - 4006
     - 2.81
     - 1.55
     - 4.37
     - 3.3%
   * - lane 5
     - 3985
     - 2.79
     - 1.55
     - 4.35
     - 3.3%
   * - lane 3
     - 3992
     - 2.81
     - 1.49
     - 4.31
     - 3.3%
   * - fitter
     - 6392
     - 1.40
     - 1.02
     - 2.43
     - 1.9%
   * - capture
     - 3981
     - 1.84
     - 0.43
     - 2.28
     - 1.7%
   * - table bus
     - 472
     - 0.17
     - 0.01
     - 0.18
     - 0.1%
   * - AHB
     - 1416
     - 0.11
     - 0.00
     - 0.12
     - 0.1%
   * - configuration
     - 429
     - 0.10
     - 0.01
     - 0.11
     - 0.1%
   * - scan
     - 359
     - 0.01
     - 0.01
     - 0.02
     - 0.0%
   * - unattributed
     - 3
     - 0.00
     - 0.00
     - 0.00
     - 0.0%

By cell class

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - macros
     - 20
     - 79.62
     - 0.00
     - 82.19
     - 62.8%
   * - flops and latches
     - 8583
     - 18.81
     - 3.65
     - 22.46
     - 17.2%
   * - combinational
     - 31154
     - 6.99
     - 7.98
     - 14.99
     - 11.5%
   * - clock buffers and gates
     - 568
     - 2.36
     - 4.55
     - 6.91
     - 5.3%
   * - timing repair buffers
     - 3470
     - 0.72
     - 2.65
     - 3.38
     - 2.6%
   * - hold buffers
     - 2988
     - 0.60
     - 0.33
     - 0.93
     - 0.7%

Lane logic by class, all lanes (mW)

- flops and latches: 18.82
- combinational: 13.70
- timing repair buffers: 2.46
- hold buffers: 0.54


Release 1.5, window
~~~~~~~~~~~~~~~~~~~

Total of the instances: 124.51 mW

By unit (macros apart; the sign-off total adds the macro estimates to these)

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - table banks
     - 16
     - 63.67
     - 0.00
     - 65.73
     - 52.8%
   * - accumulator macros
     - 4
     - 12.70
     - 0.00
     - 13.21
     - 10.6%
   * - clock and reset
     - 1440
     - 2.73
     - 4.24
     - 6.96
     - 5.6%
   * - lane 7
     - 4103
     - 2.72
     - 1.66
     - 4.39
     - 3.5%
   * - lane 0
     - 4086
     - 2.59
     - 1.76
     - 4.35
     - 3.5%
   * - lane 5
     - 3951
     - 2.57
     - 1.64
     - 4.21
     - 3.4%
   * - lane 2
     - 3972
     - 2.58
     - 1.58
     - 4.16
     - 3.3%
   * - lane 1
     - 3922
     - 2.53
     - 1.57
     - 4.10
     - 3.3%
   * - lane 4
     - 3958
     - 2.55
     - 1.53
     - 4.09
     - 3.3%
   * - lane 6
     - 3889
     - 2.51
     - 1.53
     - 4.04
     - 3.2%
   * - lane 3
     - 3857
     - 2.50
     - 1.48
     - 3.98
     - 3.2%
   * - fitter
     - 6232
     - 1.40
     - 1.07
     - 2.48
     - 2.0%
   * - capture
     - 3767
     - 1.83
     - 0.46
     - 2.29
     - 1.8%
   * - table bus
     - 485
     - 0.21
     - 0.03
     - 0.25
     - 0.2%
   * - configuration
     - 496
     - 0.11
     - 0.02
     - 0.12
     - 0.1%
   * - AHB
     - 1404
     - 0.11
     - 0.00
     - 0.11
     - 0.1%
   * - scan
     - 373
     - 0.01
     - 0.01
     - 0.02
     - 0.0%
   * - unattributed
     - 10
     - 0.00
     - 0.01
     - 0.01
     - 0.0%
   * - spares
     - 232
     - 0.00
     - 0.00
     - 0.00
     - 0.0%

By cell class

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - macros
     - 20
     - 76.36
     - 0.00
     - 78.94
     - 63.4%
   * - flops and latches
     - 8594
     - 16.52
     - 3.49
     - 20.01
     - 16.1%
   * - combinational
     - 30523
     - 7.07
     - 8.11
     - 15.20
     - 12.2%
   * - clock buffers and gates
     - 746
     - 2.23
     - 4.16
     - 6.39
     - 5.1%
   * - timing repair buffers
     - 3068
     - 0.64
     - 2.59
     - 3.23
     - 2.6%
   * - hold buffers
     - 3014
     - 0.48
     - 0.26
     - 0.73
     - 0.6%
   * - spares
     - 232
     - 0.00
     - 0.00
     - 0.00
     - 0.0%

Lane logic by class, all lanes (mW)

- flops and latches: 16.39
- combinational: 13.83
- timing repair buffers: 2.31
- hold buffers: 0.46
- clock buffers and gates: 0.34



What was not run
----------------

No run measures each measure alone: the gains above are read from one layout against
another, so a measure's share of the clock tree and of the repair buffers is not separated.
No run shows the ring's recovery from a bad pointer after scan shift (review row P3).
