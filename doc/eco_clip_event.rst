ECO 1: clipped-code event
=========================

Release 1.1 is release 1.0 with one functional change, made on the routed database
of 1.0. The final add of each lane saturates a corrected code to 0 or 16383 without a
trace, so software that adapts ``MU`` and the table cannot tell when the correction
runs out of range. The change adds a sticky event, ``CODE_CLIPPED`` (bit 3 of
``EVENTS``), that is set when any lane clips a corrected code.

No port, datapath register or latency changes. The port-to-port latency stays 11 dclk
cycles, and ``dac_data`` is the same as in release 1.0 for every input.

Function
--------

A code is clipped when the lane corrected it (the word was valid, ``wave_hold`` was low
and correction was enabled) and the final sum before saturation was below 0 or above
16383. Codes corrected while an apply is paused count too, because the lanes correct
them with the partly updated table and their clips reach the DAC. A code passed on uncorrected never counts, even
if it is 0 or 16383, and neither does a corrected code whose exact sum is 0 or 16383.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Function
   * - lane flag ``u_interp.out_clipped``, one per lane
     - dclk, lane branch
     - none
     - loads at the same edge as the corrected code (edge n+9): the word read the
       tables and bit 39 or 38 of the final sum is set
   * - ``clip_toggle``
     - dclk, free branch
     - drst
     - flips when any lane flag is set and the hold-off count is zero, or when a clip is
       pending and the count is zero
   * - ``clip_pending``
     - dclk, free branch
     - drst
     - remembers a lane flag seen while the count is not zero
   * - ``clip_wait`` (4 bits)
     - dclk, free branch
     - drst
     - loads 15 when the toggle flips and counts down to zero
   * - ``u_ahb.u_clip_sync`` (two stages), ``u_ahb.clip_trail`` (two bits)
     - hclk
     - none
     - synchronize the toggle and detect a change one cycle behind the synchronizer
   * - ``u_ahb.events[3]``
     - hclk
     - hrst (to 0)
     - ``CODE_CLIPPED``, set by a change of the toggle, cleared by a write of 1

The lane flag needs no reset. The lane branch is forced open during a dclk reset, and
``rd`` in every stage is zero after ten cycles of reset, so every flag is zero when the
reset ends. The flag of the last word in flight is zero again at the last edge before
the lane branch stops (edge n+11 of that word), because the word behind it reads no
table. The toggle logic therefore never sees a stale flag.

Crossing to hclk
----------------

The toggle reaches hclk through a two-flop synchronizer, as the ``CAP_REALIGNED`` and
``BLOCK_DONE`` toggles do. Because lanes can clip in every dclk cycle, the toggle is
paced: it flips at most once in 16 dclk cycles (10.8 ns), so each level stays for more
than four hclk cycles and the synchronizer sees every change. Clips in between are
merged into one pending flip, which is enough for a sticky flag. The pacing holds for
any hclk of 190 MHz or more at 1.48 GHz dclk.

Bound. Count from the dclk edge at which the first clipped code appears on ``dac_data``
(edge n+10 of its word, one edge after the lane flag). The toggle flips at that edge, or
at most 15 dclk cycles later when a flip is still holding off. The first hclk edge after
the flip may miss it, the synchronizer takes two more edges, the change detector one,
and ``events[3]`` loads at the next edge. ``CODE_CLIPPED`` therefore reads 1 in every
read of ``EVENTS`` whose address phase is sampled 10 hclk cycles (25 ns) or more after
that dclk edge, at the specified clock frequencies.

Resets.

- A dclk reset clears the toggle, the pending flip and the count at its first edge.
  ``CODE_CLIPPED`` keeps its value. The change of the toggle made by the reset is not an
  event: the change detector runs one cycle behind the synchronizer and is masked while
  hclk sees the dclk reset. A clipped code that appears on ``dac_data`` less than 10 hclk
  cycles before ``drst_n`` falls may be lost. Words in the lanes when the reset starts
  never reach ``dac_data`` and never set the bit.
- The mask covers only the time in which hclk sees the dclk reset, not the three cycles
  after it that mask the fitter's events. The clip toggle is reset on a free branch at
  the first edge of the reset and does not change at its end, and the first word after
  the reset needs at least 12 dclk cycles to reach the output, so no clip can be masked
  after the reset.
- An hclk reset clears ``CODE_CLIPPED``. The synchronizer and the change detector are not
  reset, so the reset creates no event, and a change that arrives while hclk is in reset
  is lost.
- An oclk reset does not affect the bit.

Write and set in one cycle. A write of 1 to bit 3 clears the bit at the end of its data
phase, unless a change of the toggle is detected in the same cycle, in which case the
bit stays set. A write of 0 changes nothing. A read returns the value that the register
takes at the end of the read's address phase, as for the other bits of ``EVENTS``.

Timing
------

The lane flag loads at edge n+9 from the same final sum as the corrected code, beside
the lane's corrected-code register, so its path is the lane's last compress-and-add
stage, which release 1.0 closed at SS with +19 ps. The flag adds one gate and about
1.5 fF of pin and wire to the sum's top bits, which can cost up to about 20 ps on that
stage. Where the stage then fails, the ECO may resize the driver of a top bit in place,
and the record lists each such cell.

The lane flags travel to the free-branch toggle logic near the centre of the die in one
dclk cycle. Lane 0 and lane 7 sit 85 to 105 um from the centre, which costs up to about
130 ps of wire and buffers at SS. With the eight-input OR and the next-state logic
(about 60 ps), the path keeps about 230 ps of the 425 ps that a dclk stage leaves for
logic and wire.

The toggle to the synchronizer is an asynchronous path under the existing maximum delay
of one dclk period between dclk and hclk. The lane flags are launched by the lane branch
and captured by the free branch, both of dclk, across at least 85 um of wire, so they
add no hold risk. The hclk flops sit beside the register bank and follow its existing
hold closure.

ECO on the routed database
--------------------------

The RTL and the bench of release 1.0 stay as they are, so that make rebuilds the 1.0
database. The change is kept as patches in ``eco/``, which make applies to a copy. The
ECO stage works on the 1.0 final database:

1. Synthesize the patched RTL with the flow's own synthesis script.
2. Compare it with the routed netlist by random simulation from equal register states,
   at every register, macro input, clock-gate enable and output port. A register that
   the routed netlist lacks is new, and an endpoint whose function differs is changed. Copy the fan-in cone of each new and changed register
   into the database, and stop at any net that the routed netlist already holds with
   the same function (an inverter is added for the complement). Sweep the gates that
   no longer drive anything. The equivalence checks later prove the result.
3. Make new flops scan flops, and connect each to the nearest leaf of its own clock
   branch, which the patched netlist names by its driving gate: each lane flag to the
   lane branch, the toggle logic to the free dclk branch, and the hclk flops to the free
   hclk branch, never to the gated register bank.
4. Place the new cells in free sites beside the logic that they serve, with every cell
   of 1.0 locked, after taking out the fill cells.
5. Insert each new flop into the scan chain of its nearest flop on the same clock
   branch, next to that flop, so that no lockup latch is added. The two synchronizer
   stages go in together, first stage before second. Each affected chain grows by the
   flops it takes, and the chains' order and inversions are written again from the
   database, since every scan flop inverts.
6. Repair timing on the new cells only, route the touched nets with incremental global
   routing and detailed routing, fill again, extract with the flow's own extraction and
   write the GDS, netlist and views.

Release 1.0 has no spare cells, so the ECO adds cells in the base layers. It is not a
metal-only change.

Estimate
--------

Cells added (the ECO's goals allow twice each figure):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - lane flag: flop and one AND-OR gate, eight lanes
     - 16
   * - eight-input OR, pacing count, pending, toggle and their logic
     - 25
   * - hclk synchronizer, change detector, ``events[3]``, clear and read path
     - 15
   * - inverters, timing and hold repair of the new paths
     - 14
   * - total
     - 70

The lane figure assumes that the saturation's top bits of the final sum exist as nets
of the routed netlist. Where they do not, the carry into bit 38 is copied as well, at up
to about 100 cells a lane.

Nets rerouted: the new cells' own nets (about 60), the nets that gain a load (the sum's
top bits and ``rd`` in each lane, clock leaves, resets, ``hwdata[3]`` and the register
decode, about 40) and the scan nets cut by the inserted flops (about 20), so about 120.

Sign-off
--------

The ECO has its own sign-off configuration, which includes the same locked limits, with
the synthesized patched RTL as the reference netlist (the sign-off's RTL check and the
equivalence target also compare the ECO's netlist with the patched RTL itself), the new crossing listed and a
frozen table against the 1.0 final layout. It keeps ports, pins, pin order, the
outline, the placement of every 1.0 cell and the clock tree, with the new clock sinks
and the removed fill and dead gates listed as exceptions. Every target of release 1.0
must hold on the ECO database, with every own check, the floorplan check and the views
check.

Verification
------------

The bench's model flags each clipped code. Directed checks at the end of the
``registers`` run (``+test=registers +clip``, since the sign-off bench takes twelve runs
at most) load a table whose corrections drive codes past both ends of the range and
check the bound after the first clipped word, that the bit stays clear with a table that
never clips and after the last clipped word when traffic stops, that a write of 1 clears
it and a write of 0 does not, clips during a paused apply, and each reset in mid-traffic
and in each cycle of the event's passage to hclk. The twelve runs of release 1.0 pass
unchanged on the ECO's netlist. The design review of this plan and its cases are in the
project's review table.
