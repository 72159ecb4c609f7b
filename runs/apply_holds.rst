Apply under short periodic holds, and BLOCKS across a dclk reset
================================================================

Every release, 1.0 to 1.7, shared two faults of the RTL. Apply never finished while ``wave_hold``
was held in short periodic windows, such as 10 cycles in every 12, and ``BLOCKS`` could return
the count from before a dclk reset, or a mix of its Gray bits, just after one. These runs
decided the repair: bench runs that showed both faults on the old RTL, two passes of all eight
layouts on the mended RTL, of which the first failed in three places, and the clean sign-off of
every level.

Cause and repair
----------------

The fitter raised its request only when it saw ``hold`` at an fclk edge, while the table bus
decides each access by the word that enters the input register with the launch, one dclk cycle
or more later. A refused access came back after Flight, Settle and Reply, a fixed round trip of
12 dclk cycles, and so met the same unheld word of every pattern whose period divides 12. The
count of applied blocks was reset by the fitter at the first fclk edge after a dclk reset, which
changes several Gray bits at once into hclk, and ``BLOCKS`` took no dclk-reset mask.

Commit 27fa7e7 launches a refused apply access again in the next dclk cycle, from Flight at age
0 where the refusal is known, lets the fitter request in its read and write phases without its
own view of ``hold``, and masks ``BLOCKS`` as ``STATUS`` bits 4 to 6 are masked. The review of
the repair (design review, "Review of the apply repair") found that in releases 1.5 to 1.7 the
relaunches held the lanes' table bus gate open while apply waited under traffic; commit 9201eb9
leaves the repeated launches out of the gate's enable.

Bench
-----

Commit e374def adds the checks to two of the twelve runs. The fitter run applies twelve blocks
under periodic holds with a valid word in every cycle, and the energy run reads ``STATUS`` and
``BLOCKS`` in turn across a dclk reset. On release 1.0's sources with ``fitter.sv``,
``commit_bus.sv`` and ``ahb_regs.sv`` of commit 68a4a2b, both runs fail, in the simulator and in
Verilator:

.. code-block:: text

   [256754 ns] fitter: apply with 10 of 12 cycles held, phase 0 did not end within 28672 cycles
   BENCH FAIL fitter: apply with 10 of 12 cycles held, phase 0 did not end within 28672 cycles
   [153106 ns] energy: BLOCKS reads 2 while DCLK_RESET reads 1
   BENCH FAIL energy: BLOCKS reads 2 while DCLK_RESET reads 1

Each pattern was also run alone on release 1.0, from a copy of the bench that is not kept. The
cycles from the start of the pattern to the read that saw ``BLOCKS`` count, against the run's
bound (a whole apply, one period for each access, and time to poll):

.. list-table::
   :header-rows: 1

   * - Held in period
     - Bound
     - Mended, phase 0
     - Mended, phase 1
     - Old, phase 0
     - Old, phase 1
   * - 10 in 12
     - 28672
     - 14355
     - 14354
     - stalled
     - stalled
   * - 1 in 2
     - 18432
     - 14355
     - 14354
     - stalled
     - 14354
   * - 2 in 4
     - 20480
     - 14355
     - 14354
     - stalled
     - stalled
   * - 3 in 6
     - 22528
     - 15376
     - 15375
     - stalled
     - 15375
   * - 6 in 12
     - 28672
     - 15376
     - 15375
     - stalled
     - stalled
   * - 9 in 12
     - 28672
     - 14355
     - 14354
     - 15376
     - stalled
   * - 11 in 12
     - 28672
     - 14355
     - 14354
     - stalled
     - 14354
   * - 1 in 4
     - 20480
     - 14355
     - 14354
     - stalled
     - stalled
   * - 1 in 9
     - 25600
     - 18438
     - 18437
     - stalled
     - stalled
   * - 2 in 7
     - 23552
     - 14355
     - 14354
     - stalled
     - stalled
   * - 3 in 10
     - 26624
     - 15376
     - 15375
     - stalled
     - 25604

The fitter run takes the pattern of 10 in 12 at both phases and every other pattern once, in the
phase in which it stalled. With the mended RTL the twelve runs pass at every release in the
simulator, except release 1.7's ``bypass +parity=lanes``, which fails there on the sources of
68a4a2b too ("no word could be found for a lower lane next") and passes in Verilator, where
sign-off runs it. In Verilator the twelve runs of release 1.0 took 23.2 s (16.1 s before) and
those of release 1.7 40.2 s (30.3 s before) with both phases of every even period, measured with
other runs on the machine; the kept sweep runs eight blocks fewer.

First pass on the mended RTL
----------------------------

Every level was laid out again from commit 27fa7e7 with the flow of commit 68a4a2b. Three levels
failed:

- Release 1.0 routed with +13.5 ps of setup at SS and +12.0 ps of hold at FF on the flow's
  extraction, but sign-off's electrical check failed ``port_buffers``: ``wave_hold`` and
  ``wave_valid`` reached the AND gates of the input register's reset straight from their pins.
  Timing repair after the clock tree (584 buffers removed) had taken out their port buffers
  (``rebuffer417`` on ``wave_hold`` in the placed DEF). Commit 6bb306d marks every buffer on a
  port's net as not to be touched at the end of placement.
- Release 1.3's metal change stopped at its first net: ``eco2_change: no net net3744 in the
  start database``. Its spare map names nets of release 1.2's earlier routed database, so
  commit d846a24 builds release 1.3 from synthesis on the grade's outline and pins.
- Release 1.7 left three router violations at ``wdata_in`` pins of the third accumulator (an M4
  short with VSS at 113.02, 18.05 um). A third reroute round over nets within 6 um, tried and
  not kept, routed 229 nets again and left the same three.

Second pass
-----------

With the port buffers kept, releases 1.0, 1.4, 1.5, 1.6 and 1.7 routed with no overflow and
ended with no router violation, some of them after the reroute rounds that the flow already had.
Two more changes were needed:

- Release 1.3 from synthesis left one track over the adjusted capacity on one M2 edge (8 of 18
  tracks used, with free tracks), where the flow stopped on any overflow. Commit 57c3f80 lets up
  to two tracks through to detailed routing, the allowance that the route after repair already
  had; it then routed with no violation.
- The 1.6 GHz grade left three violations at ``wdata_in[53]`` of the third accumulator, a 24 nm
  pin at the macro's west edge just below its VDD strap, which a via dropped from M5 inside the
  macro met, after both reroute rounds. Commit 57c3f80 then closes the via layer above M4 over
  the macro within 1 um of each violation and routes the nets around it again; the grade routed
  with three closures and no violation. No other level reaches that step.

ECO 1 on the new release 1.0 added 88 cells (goal at most 140) and routed 215 nets again (goal
at most 240). It sweeps five cells of release 1.0, which the frozen check's exceptions now name.
After commit 9201eb9 releases 1.5 to 1.7 were laid out again. A second build of release 1.0 from
the same scripts gave the same final DEF.

Two hand-made mutants of the mended RTL show what the new checks hold: with the relaunch tied off
the fitter run fails ("apply with 10 of 12 cycles held, phase 0 did not end within 28672 cycles"),
and without the mask on ``BLOCKS`` the energy run fails ("BLOCKS reads 2 while DCLK_RESET reads 1");
the other runs pass in both.

Routing check
-------------

The CI steps of every level, run one after another in the working build (routing, early
sign-off, floorplan checks and equivalence, 31 steps), passed but for release 1.0's routing check.
Its route stage left -3.8 ps of shift-mode hold at SS at ``s0_data[79]`` (from ``wave_data[79]``
through its kept port buffer), where the repair on global routes had estimated +11.8 ps; the ECO
stage brought it to +13.1 ps. Commit 3f5dfcc reads the ECO stage's log after the route stage's.

Sign-off
--------

A clean checkout of e374def (build folder empty, HOME unset) ran ``make signoff
SIGNOFF_ARGS=--record``. Releases 1.0 and 1.1 passed with their own checks in about 47 and 65 minutes,
the second mostly in release 1.0's bench on its netlist. At that pace the eight levels would have
taken about six hours, so the run was stopped after release 1.1, and the six other levels were
built side by side in the same checkout and signed off one at a time with ``--record`` (15 to 32
minutes each), with their own checks, floorplan checks, views checks and release 1.3's
``compare_release`` beside the next sign-off. Every level gave SIGNOFF PASS, every own check
passed, and release 1.3's LEF equals release 1.2's. The eight final DEFs equal those of the working
build.

.. list-table:: Sign-off of the clean checkout of e374def, each with ``--record``
   :header-rows: 1

   * - Release
     - Final DEF (sha256)
     - Setup, SS
     - Hold, func FF
     - Hold, shift FF
     - Power
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - 1.0
     - 91100aed...
     - +26.2 ps
     - +13.1 ps
     - +13.1 ps
     - 160.02 mW
     - 99.2%, 97.9%
     - 28/30, 17/20
   * - 1.1
     - 3518cb54...
     - +5.7 ps
     - +8.0 ps
     - +8.0 ps
     - 160.06 mW
     - 99.2%, 98.0%
     - 28/30, 17/20
   * - 1.2
     - 9ff4ced7...
     - +21.5 ps
     - +9.7 ps
     - +9.0 ps
     - 173.14 mW
     - 99.2%, 98.0%
     - 28/30, 17/20
   * - 1.3
     - 176c5b26...
     - +15.3 ps
     - +10.6 ps
     - +12.9 ps
     - 173.68 mW
     - 99.5%, 98.7%
     - 28/30, 17/20
   * - 1.4
     - a3a53901...
     - +31.7 ps
     - +12.1 ps
     - +7.9 ps
     - 85.83 mW
     - 99.5%, 98.7%
     - 28/30, 17/20
   * - 1.5
     - a7976d64...
     - +14.8 ps
     - +10.0 ps
     - +11.5 ps
     - 105.64 mW
     - 99.2%, 98.0%
     - 29/30, 17/20
   * - 1.6
     - 6dd4e152...
     - +14.1 ps
     - +11.4 ps
     - +11.0 ps
     - 176.14 mW (window)
     - 99.2%, 97.6%
     - 28/30, 17/20
   * - 1.7
     - 26283c33...
     - +19.5 ps
     - +10.2 ps
     - +12.9 ps
     - 180.98 mW (window)
     - 99.3%, 97.8%
     - 28/30, 18/20

Release 1.6's window power was 176.59 mW on the layout of 27fa7e7 and 176.14 mW on the layout of
record, after 9201eb9 added one flop and one gate; the goal is 176.6 mW. Release 1.7's dclk skew at
SS rose from 45.2 to 54.4 ps (limit 60). The draws of every level gained one survivor, the table
bus's idle state counted busy after an AHB access (92 in release 1.0's numbering), whose only effect
is a refusal about two hclk cycles later at the start of apply, within the bound of 24 hclk
cycles; before the repair apply could wait for a hold and the bench caught it.
