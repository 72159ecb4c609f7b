1.6 GHz grade (release 1.2)
===========================

The grade is release 1.1's function implemented again at dclk 625 ps, on the outline
and pins of release 1.0. Three runs decided it: the path reading of release 1.1 at
625 ps, which chose a new implementation over a timing ECO, and two implementations,
the second after the plan's review.

Path reading of release 1.1 at 625 ps
-------------------------------------

``scripts/report_paths.tcl`` timed the 1.1 final layout (DEF sha256 15330374...) with
``constraints/func_1600.sdc`` on its own extraction, one corner to a session:

.. code-block:: text

   report_paths: SS func_1600.sdc: worst max slack -57.0 ps
   report_paths: 342 endpoints failing, TNS -3699.3 ps
   report_paths:    -57.0 ps      4 endpoints  u_fitter/corner_weight$_DFF_P_ -> u_fitter/update_error$_DFF_P_
   report_paths:    -38.1 ps     28 endpoints  lane/u_interp/s_sum_s8$_DFF_P_ -> lane/u_interp/out_code$_DFF_P_
   report_paths:    -32.0 ps     23 endpoints  lane/low_pair_s4$_DFF_P_ -> lane/u_interp/dd_s5$_DFF_P_
   report_paths: FF func_1600.sdc: worst min slack 10.5 ps

The failures spread over every lane stage with a multiply or an adder, capture and the
fitter (the plan, section "Path reading of release 1.1 at 625 ps", gives the table). The
plan chose a new implementation of the 1.1 RTL from the same floorplan, pin and grid
scripts.

Attempt 1: first implementation
-------------------------------

The floorplan was given release 1.0's core size and centre column and copied every pin
shape from release 1.0's floorplan DEF, and placement added 134 spare cells. The flow
routed in about a minute with no overflow and no router violation, and the LEF equalled
release 1.0's. The first constraints still timed oclk at 1689.2 ps, and sign-off failed
on it:

.. code-block:: text

   FAIL  bench        17 of 18 items passed
           fail clock/oclk: period_ns is 1.6892; the runs applied 1.565 ns
   FAIL  power        4 of 5 items passed
           fail period/oclk: the workload test=workload runs oclk at 1.565 ns, and the mode func
           signs it off at 1.6892 ns; pass the bench that period in power.workload
   SIGNOFF FAIL dpd_1600 (not signed off): 25 passed; failed: bench, power, ir, record

The bench derives oclk from dclk at 2/5, as the ADC is clocked, so at 1.6 GHz it runs
oclk at 640 MHz. The grade's constraints now set oclk to 2.5 times the dclk period
(1562.5 ps), stricter than the limit's 1689.2 ps, and the grade's design file gives that
period. The run after the fix passed (``SIGNOFF PASS dpd_1600: 28 passed``) with
+6.9 ps of setup and +10.1 ps of hold. Its worst setup paths were waveform inputs:

.. code-block:: text

   0.0069 Startpoint: wave_data[123] (input port clocked by dclk)  Endpoint: s0_data[123]$_DFF_P_
   0.0078 Startpoint: wave_data[125] (input port clocked by dclk)  Endpoint: s0_data[125]$_DFF_P_

The input registers sit on the free dclk branch, which arrives about 55 ps before the
mean dclk arrival that the port budget counts from, and each waveform input carries four
hold buffers, which shift mode needs (against sclk the input registers arrive 25 ps after
sclk's mean at FF, and the tester's budget allows 0 ps). The worst lane stage was the
``fr x C`` compress at +22.1 ps.

The review of the plan (rows G1 to G6) then found that the 30 spare flops fail the scan
shift check's coverage, and that the spare mix left out the wide gates that ECO 1 used
in the centre.

Attempt 2: the reviewed spare mix
---------------------------------

The centre groups gained an OR5, an AND4, an OA331, an AO332 and two inverters each (146
spares), and the scan shift check leaves out spare flops by name. Nothing else changed.

The flow again routed without overflow or router violation, every spare cell survived to
the final DEF (``scripts/def_cells.py named spare_`` lists 158 cells, the 146 spares and
their 12 ties), and the LEF again equals release 1.0's. Sign-off with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 2.1901 % (at most 3), drop/VSS 2.3936 % (at most 3)
   PASS  mutants      6 of 6 items passed
           28 of 30 caught; control 18 of 20 caught
   SIGNOFF PASS dpd_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +23.3 ps at SS, and the worst paths are again the waveform inputs
(``wave_data[62]`` to ``s0_data[62]``); the lanes' worst stage is the ``fr x C`` compress.
Hold is +11.8 ps (func, FF) and +13.1 ps (shift, FF). The survivors of the mutants are
those of release 1.1 (17, 25, 98 and 103).

The grade's abstract against release 1.0's:

.. code-block:: text

   $ diff build/flow/views/dpd.lef build/grade1600/views/dpd.lef && echo same
   same

Every own check passed on the layout, and the floorplan check and the views check too:

.. code-block:: text

   clock_tree: pass  insertion/dclk/SS  320.4 ps at the latest sink (limit 380), mean 304.9 ps
   clock_tree: pass  insertion/fclk/SS  314.6 ps at the latest sink (limit 450), mean 307.3 ps
   clock_tree: pass  skew/dclk/SS  22.0 ps (limit 60)
   hold_cells: pass  hold_area  hold cells are 3.47% of standard-cell area (limit under 7%)
   idle_power: pass  ratio  idle 1.500 mW is 3.0% of full-load 49.315 mW of standard-cell power at TT (limit 15%)
   slvt_share: pass  slvt  9.4% of instances are SLVT (limit 25%)
   scan_shift: 30 spare flops are on no chain, since their clock and inputs are tied low
   scan_shift: pass  coverage  8568 of 8568 scan flops on a chain, 0 on none, 0 on two
   check_views: pass  SS/arcs  804 arcs, at most 0.5 ps optimistic (limit 2) and 16.7 ps pessimistic (limit 25)
   check_floorplan: pass  scan_flops  8598 scan flops, 0 plain flops, 0 without an enable

The scan shift check was seen to fail once with a spare flop renamed in a copy of the
netlist (``FAIL  coverage  8568 of 8569 scan flops on a chain, 1 on none``), so only flops
named ``spare_`` are left out. The SLVT share rose from 4.2% to 9.4% between the two
implementations, which differ only in 12 spare cells, and setup rose from +6.9 to
+23.3 ps: timing repair took a different course through the same stages. Both are within
the plan's estimate of at most about 10%.


.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.1 at 625 ps
     - attempt 1 (oclk at 2/5)
     - attempt 2
   * - WNS at SS (sign-off)
     - -57.0 ps (path reading)
     - +6.9 ps
     - +23.3 ps
   * - TNS at SS
     - -3,699 ps
     - 0
     - 0
   * - hold (sign-off, worst of both modes at FF)
     - +10.5 ps (path reading, func)
     - +10.1 ps
     - +11.8 ps (func), +13.1 ps (shift)
   * - SLVT share
     - 4.9%
     - 4.2%
     - 9.4%
   * - hold cells, share of cell area
     - 3.44%
     - 3.27%
     - 3.47%
   * - power at TT on the workload
     - 160.2 mW at 1.48 GHz
     - 173.1 mW
     - 173.5 mW
   * - placed cells
     - 46,763
     - 45,875
     - 46,080

Clean run
---------

A clean checkout of commit c202959, with its build folder empty, ran ``make signoff`` in
4,735 s (exit 0). It rebuilt release 1.0 to its released final DEF (sha256 45ce791b...),
release 1.1 to its own (15330374...) and the grade to the layout of attempt 2
(84479c97...), with the same sign-off figures:

.. code-block:: text

   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``own_checks: all passed``, ``check_floorplan: all passed`` and ``check_views: all
passed`` after each. The grade's record, compared this time, was within its bounds.

A clean checkout of 6a39f7f ran ``.ci/run`` with HOME unset: ``ci: 18 passed, 0 failed`` in
1,282 s, the ECO's and the grade's steps side by side after release 1.0's (grade bench
125 s, routing 181 s, early sign-off 88 s, equivalence 103 s).

Not run: a bench run with the loop delay near the end of ``cap_offset``'s range (review
row G2) and one with hclk near 533 MHz (row G5), since the grade keeps the released
bench; a mapping of the 1.1 patch onto the spare cells (row G3).
