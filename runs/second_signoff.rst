Second whole sign-off
=====================

The second whole ``signoff run signoff/dpd.toml`` ran on the layout that the flow made at commit
830e340, with the open items of the first run still listed. Every check that had failed in the
first run passed. It ended SIGNOFF FAIL only because five rows of ``signoff/pending`` no longer
had anything failing under them, and those rows were then removed (commit 2705bea).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed          setup +11.0 ps, hold +9.1 ps
   PASS  rtl          7 of 7 items passed
   FAIL  gatesim      24 of 25 items passed          nothing fails under the pending row dpd:gatesim:*
   FAIL  power        5 of 6 items passed            160.2 mW on the run test=workload, mode func, corner TT
   FAIL  ir           2 of 3 items passed            VDD 2.14 %, VSS 2.26 % (at most 3)
   FAIL  coverage     3 of 4 items passed            lines 99.2 %, branches 97.9 %
   FAIL  mutants      6 of 7 items passed            28 of 30 caught, control 17 of 20

Netlist simulation
------------------

In the first run every gate-level run failed after power-up. Two faults lay behind it.

The first was in the simulator, not in the netlist. With the inputs written through the bench's
virtual interface, Verilator 5.046 evaluated a decode of ``haddr[3:2]`` in the synthesized read
mux only at time zero, so STATUS and EVENTS read back the ID word. The generated code showed the
decode computed in the settle pass alone. The bench now passes every driven input to the ports
through a nonblocking copy made by a process of its own module (commit fe0aef0), and the coverage
build, which had failed every run at 6 ns, passed too.

The second was in the design. fclk came from a toggle flop, and in zero-delay netlist simulation
its update followed the loads of the dclk registers at the same edge, so fclk registers took the
new values. Five runs (filter, resets, reset_lengths, commit_idle, energy) failed on the
synthesized netlist, and the RTL failed the same five once its divider was written as a
nonblocking flop. fclk now comes from a clock gate on the muxed dclk that passes every other
pulse (commit c69b9ed, review table row D1).

Routing after the clock change
------------------------------

With the new gate the first global routes overflowed one M2 edge in lane 2's band by one track,
and detailed routing then left 60 to 70 shorts and spacing violations along the pin edge of one
accumulator. That macro had moved by 5 nm, because its position followed the centre column's
width. The fix put every macro a whole number of sites and M3 and M5 tracks from the core edge,
padded cells by one site in global placement, and routes nets left with violations once more
(commit 830e340).

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow
     - Router violations
     - Setup, SS
     - Hold, FF
   * - clock gate, old floorplan
     - 2 tracks on 2 edges
     - not routed
     - 12.6 ps (global route)
     - 0.4 ps (global route)
   * - clock gate, padding
     - 0
     - 66
     - not extracted
     - not extracted
   * - clock gate, padding, macro grid
     - 0
     - 0
     - 6.9 ps
     - 10.5 ps

Clock trees and the own checks
------------------------------

The own checks then read the dclk insertion delay at 405.3 ps at the latest sink at SS (mean
385.9 ps) against 380 ps. The tree, trunk and root buffers were RVT, and only the divider path
took the faster flavour. With LVT tree buffers and every root mux and gate on LVT (commit
3329903), the route ended with 0 violations, and the sign-off slack check alone gave setup
+24.5 ps and hold +8.7 ps.

The own flat timing check disagreed on that layout: -81.5 ps of setup at SS (from the fclk
reset synchronizer into a dclk register) and -10.4 ps of hold at FF (at a bank's ``ce_in``).
It had extracted the final DEF with the installed OpenROAD, which gave single nets about a
tenth of the sign-off capacitance (0.53 fF against 9.4 fF on one register output). Read with
the sign-off parasitics, the same STA gave +24.5 ps and +9.8 ps, so the own checks now read
the sign-off extraction of each corner (commit 9b7bed3).

.. list-table:: Own checks, SS, sign-off parasitics
   :header-rows: 1

   * - Figure
     - Layout of 830e340
     - Layout of 3329903
   * - dclk insertion, latest sink
     - 405.3 ps
     - 323.7 ps
   * - fclk insertion, latest sink
     - 387.1 ps
     - 315.9 ps
   * - dclk skew
     - 43.9 ps
     - 26.1 ps
   * - fclk skew
     - 25.8 ps
     - 18.3 ps

The 830e340 column was read with the own extraction, before the change. On 3329903 every own
check passed: hold cells 3.17% of cell area, idle power 2.8% of full-load cell power, SLVT 4.9%
of instances, placed utilization 58.3%, and the shift simulation through all 16 chains. Each
check that reads parasitics was seen to fail again on its bad input.

Mutant survivors
----------------

The run left five survivors among the mutants, which the bars allow. Two got better tests
(commit 4c767f3). Three change nothing that the interface specification defines at a port or
register: extra accumulator reads during apply whose data nothing uses, a table read that ends
one hclk cycle earlier when apply starts under it, and upper bits of a count that nothing reads
in clear and idle. They stay as listed weaknesses.

Run of record
-------------

A whole run with ``--record`` then ran on the layout of 3329903 with the sources of 9b7bed3
(the new tests included, the open items cut down to the utilization row) and wrote
``runs/signoff.csv``. It ended ``SIGNOFF PASS dpd: 28 passed``.

.. code-block:: text

   PASS  slack      setup/func/SS 0.024468 ns, u_lane[4].u_lane/u_interp/c_s7[7] to s_carry_s8[14]
   PASS  slack      hold/shift/FF 0.008657 ns, wave_data[65] to s0_data[65]
   PASS  slack      hold/func/FF 0.009772 ns, u_lane[7].u_lane/u_index/odd_ce to u_odd/u_ram/ce_in
   PASS  ir         drop/VDD 2.1429 %, drop/VSS 2.2907 % (at most 3)
   PASS  coverage   lines 99.154 %, branches 97.924 %
   PASS  mutants    29 of 30 caught, control 18 of 20 caught
   PASS  gatesim    every run on both netlists from three random starts and from all ones

The own checks and the floorplan check pass on the same layout, except the starting
utilization (56.8% placed, 58.3% after routing, against 63% at the start), which stays open.

