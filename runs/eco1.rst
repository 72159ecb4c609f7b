ECO 1: clipped-code event
=========================

Release 1.1 adds ``CODE_CLIPPED`` (``EVENTS`` bit 3) to the routed database of release 1.0,
as the plan "ECO 1: clipped-code event" describes. The RTL and bench changes are the patches
in ``eco/``, and ``make LEVEL=eco1`` builds the ECO in ``build/eco1/`` from release 1.0's final
database, which make rebuilds first from the frozen scripts. The rebuilt 1.0 final DEF has the
released hash (sha256 45ce791b...), so the ECO starts from the signed-off layout.

Release 1.0 has no spare cells, so the new cells sit in the base layers on sites that fill
held before. This is not a metal-only change.

Plan against result
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Goal (twice the estimate)
     - Result
   * - Cells added
     - 70
     - at most 140
     - 81 (53 copied, 9 inverters, 19 flops)
   * - Cells removed
     - not estimated
     - listed as exceptions
     - 4 gates of the old read path of ``hrdata[3]``
   * - Nets routed again
     - 120
     - at most 240
     - 210 (81 new, 4 removed, 86 with changed pins, 39 moved by the router)

The cell estimate held within 16%. The estimate of nets was too low on two counts: each new cell
drives a new net (81, not the 60 assumed), and the detailed router rerouted 39 neighbours that
the change did not touch. Each lane flag costs two gates besides its flop, because the
saturation's top bits exist as nets of the routed netlist.

How the ECO was made
--------------------

The patched RTL was synthesized with the flow's script (40,086 cells against 39,963 for 1.0).
The patch search compared it with the routed netlist at 10,015 endpoints. It found the 19 new
flops and one changed register (``u_ahb/rdata_q[3]``, which now reads bit 3 of ``EVENTS``), and
no other difference. A check simulation of the patched netlist under a second seed matched the
new one at every endpoint.

.. code-block:: text

   eco_patch: endpoints: 9995 unchanged, 1 changed, 19 new, 16 scan outputs left to the scan chains
   eco_patch: patch: 53 cells copied, 9 inverters, 19 registers, 51 OLD nets reused, 81 new nets
   eco_patch: matches: 35 proved over all values (8 weak, 27 strong, largest 28 sources, 12.02 s), 16 on signatures alone, 77 OLD nets disproved

The change stage then placed and routed the patch in one session:

.. code-block:: text

   eco_change: 151133 fill cells taken out
   eco_change: 4 dead cells swept
   eco_change: new cells legalized, the farthest 6.1 um from its first place
   eco_change: 167 nets to route
   eco_change: 0 router violations, 0 antenna nets

Each new flop hangs on an existing leaf of its own branch. The six toggle flops share one leaf
of the free dclk branch, the five hclk flops one leaf of the free hclk branch, and each lane flag
a leaf of the lane branch 2 to 5 um away. No new clock buffer was needed.

.. list-table:: Scan chains that took new flops
   :header-rows: 1

   * - Chain
     - Cells before (flops and latches)
     - Cells after
     - New flops
   * - 1, 2, 4, 5, 6, 8, 9
     - 578 cells each
     - 579 each
     - one lane flag each (lanes 1, 2, 0, 3, 4, 5, 6)
   * - 10
     - 579
     - 580
     - lane 7's flag
   * - 12
     - 579
     - 585
     - ``clip_toggle``, ``clip_pending``, ``clip_wait[3:0]``, after ``u_bus/op_word[24]``
   * - 15
     - 234
     - 239
     - the synchronizer (first stage just ahead of the second), ``clip_trail[1:0]`` and
       ``events[3]``, after ``u_ahb/rdata_q[7]``

Every group goes in between two flops of its own branch, so no lockup latch was added. Each
chain that took an odd number of flops now inverts from end to end where it did not, and the
ECO writes the chains' order and inversions again from its database.

Attempts
--------

1. The first patch reused any equal net, placed each new cell at the centre of every cell on
   its nets, and put each new flop into a chain of its own. It added 98 cells and touched 251
   nets, over the goal of 240, and the final add of lane 0 lost 16 ps (+1.9 ps left at SS on
   the extraction of the routed DEF). The new gate on that lane took a full adder's sum output,
   whose drive is weak, through 5 um of wire. Its signature check also tapped ``haddr[2]`` to
   ``haddr[5]`` and ``hwdata[3]`` ahead of their port buffers, which sign-off's electrical check
   failed.
2. New cells now sit by the drivers of the nets they read and by the loads of the nets they
   drive, and a port's own net is offered after its buffer's. Lane 0 kept +6.7 ps.
3. New flops within 15 um on one branch now share one leaf and one place in a chain. The nets
   to route fell from 214 to 201.
4. Nets whose random signatures are nearly constant (the AHB read decodes) were copied rather
   than reused. The patch search now proves a match over all values of up to 28 sources before
   it reuses such a net. Copied cells fell from 70 to 53 and the nets routed again to 210.

Sign-off
--------

``signoff run signoff/dpd_eco1.toml --record`` on the layout of commit 66dde59 (final DEF
sha256 15330374...) ended as follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  rtl          7 of 7 items passed, 418 s
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  mutants      6 of 6 items passed, 602 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS (worst, func)
     - +19.1 ps
     - +12.6 ps, lane 0's final add
   * - Hold at FF (func, shift)
     - +12.0 ps, +13.5 ps
     - +10.5 ps, +11.3 ps
   * - Power at TT on the workload
     - 160.15 mW
     - 160.19 mW
   * - Static IR drop, VDD and VSS
     - 2.03%, 2.23%
     - 2.03%, 2.23%
   * - Standard-cell area
     - 7,187 um2
     - 7,199 um2
   * - Synthesized cells
     - 39,963
     - 40,086
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Line and branch coverage
     - 99.2%, 97.9%
     - 99.2%, 98.0%

The mutants that survive are the four of release 1.0 (17, 25, 98, and 102, now drawn as 103).
Two mutants fell in the new logic, ``u_clip_sync.q`` stuck at 1 and the lane flags' OR stuck at
0, and the clip phases of the registers run caught both.

The worst setup path runs from ``s_sum_s8[1]`` to ``out_code[4]`` in lane 0. It lost 6.5 ps to
the extra load on its sum bit, which review finding E5 foresaw, and keeps +12.6 ps without any
resizing of a release 1.0 cell. The shift-mode hold figure is now set by the new chain link into
``clip_pending``.

Release run
-----------

A clean checkout of commit 683eb71, with its build folder empty, ran ``make signoff`` in 3,765 s.
It rebuilt release 1.0 and then the ECO, ran both sign-off configurations, and ran the own
checks, the floorplan check and the views check on both levels.

.. code-block:: text

   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 0 after 3765 s

The final DEFs had the hashes of the recorded runs (45ce791b... for release 1.0 and 15330374...
for release 1.1), both ``record`` checks passed, and the layout pictures came out equal to the
committed ones. The bench of that commit holds the reset sweeps across the event's passage,
which came after the recorded run; its mutant and coverage figures were unchanged (28 of 30 and
18 of 20, 99.2% and 98.0%). ``.ci/run`` on a clean checkout of the same commit with HOME unset
passed 14 of 14 steps in 1,064 s, of which the ECO's bench, routing and equivalence took 112,
63 and 19 s.

Views
-----

``make LEVEL=eco1 views`` wrote release 1.1's views in ``build/eco1/views/``. The LEF equals
release 1.0's:

.. code-block:: text

   $ diff build/flow/views/dpd.lef build/eco1/views/dpd.lef && echo identical
   identical

``make LEVEL=eco1 check_views`` passed on 804 arcs at each corner, with at most 0.7 ps of
optimism and 14.4 ps of pessimism (``hwdata[8]`` setup at SS), and its fault test failed on
the changed ``dac_data[0]`` arc, as it must. The own checks all passed on the ECO layout,
among them the scan shift through every chain with the new flops, the four-state reset run,
and the twelve released bench runs, unchanged, on the ECO's final netlist (``released_runs``).

Not checked
-----------

- The bench's clip checks were written from the specification and run on the RTL and on both
  netlists by sign-off, from random start states too. Their reset sweeps across the event's
  passage to hclk (12 hclk cycles for each reset) see one phase of hclk against dclk only.
- The patch search's 16 matches that rest on random signatures alone are covered by the two
  equivalence proofs (sign-off ``equiv`` and ``rtl``, and ``make LEVEL=eco1 equivalence``), not
  by the search itself.
- ``signoff run --early`` is not run on the ECO, because the ECO has no placed stage of its own
  before routing.
