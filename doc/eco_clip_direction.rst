ECO 2: direction of clipped codes
=================================

Release 1.3 is release 1.2, the 1.6 GHz grade, with two more sticky events in
``EVENTS``: ``CLIP_HIGH`` (bit 4) for a clip to 16383 and ``CLIP_LOW`` (bit 5) for a clip
to 0. The firmware needs the direction, because a clip at full scale calls for less gain
and a clip at zero for more offset. The change is made in metal on the routed database of
release 1.2, from the spare cells that the grade placed for it: no cell is added,
removed, moved or resized, fill included, and only wiring on M1 to M7 changes.

No port, datapath register or latency changes, and ``CODE_CLIPPED`` keeps its meaning.
The 1.48 GHz part (releases 1.0 and 1.1) has no spare cells and does not get the bits.

Release 1.3 is now built from synthesis of the same RTL on release 1.2's outline and pins, as the
grade is, because the apply repair laid the grade out again and the metal change names nets of the
earlier layout. This plan describes the metal change as it was made on that layout; its scripts
(``eco2/change.tcl``, ``eco2/spare_map.tcl``, ``eco2/eco.tcl``) run at commit 68a4a2b and stay in
the tree outside the build.

Function
--------

A lane flags a clipped code (``out_clipped``) at the same edge as it loads the corrected
code (``out_code``). A code clipped high is 16383 and a code clipped low is 0, so the top
bit of ``out_code`` at that edge tells the direction. The RTL change (the patch in
``eco/`` after ECO 1's) adds, beside the pacing of ``clip_toggle``:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Function
   * - ``clip_high_pending``, ``clip_low_pending``
     - dclk, free branch
     - drst
     - remember a clip of that direction seen while the pacing count is not zero
   * - ``clip_high_toggle``, ``clip_low_toggle``
     - dclk, free branch
     - drst
     - flip when a clip of that direction is seen or pending and the count is zero, which
       is exactly when ``clip_toggle`` flips for it
   * - ``u_ahb.u_clip_high_sync``, ``u_ahb.u_clip_low_sync`` (two stages each)
     - hclk
     - none
     - synchronize each toggle
   * - ``u_ahb.clip_high_trail``, ``u_ahb.clip_low_trail`` (two bits each)
     - hclk
     - none
     - detect a change one cycle behind the synchronizer, masked by ``DRST_SEEN``
   * - ``u_ahb.events[4]``, ``u_ahb.events[5]``
     - hclk
     - hrst (to 0)
     - ``CLIP_HIGH`` and ``CLIP_LOW``, set by a change of their toggle, cleared by a write
       of 1, read in ``EVENTS``

Each direction copies the structure of ``CODE_CLIPPED`` and shares its pacing count, so
each bit keeps bit 3's qualification, bound, hclk range, reset rules and write rules.
Both toggles flip at the same dclk edge as ``clip_toggle`` and pass separate
synchronizers, so a read can see bit 3 and a direction bit one hclk cycle apart, in
either order, within the bound. The interface specification states this under "Clip
direction". A dclk reset clears a toggle at its first edge, which the change detector
masks as it does for bit 3.

Mapping onto the spares
-----------------------

The script ``eco2/spare_map.tcl`` lists every spare cell that the change uses and the net
of each of its pins; ``eco2/change.tcl`` applies it. Each spare group was placed at a lane
column in the band, in the centre column, or beside the AHB pins, but the lanes' output
registers lie where the placer put them, at the north and south edges of each half. The
groups were therefore chosen by the distance from each lane's output flops, and where the
routed netlist already inverts a lane's flag or top bit beside a group, that net is taken
instead of the flop's weak inverted output.

Lane terms (clipped & top for high, clipped & ~top for low). Distances are from the
group to the flop or gate that drives the lane's nets, measured on the routed database.

.. list-table::
   :header-rows: 1

   * - Lane
     - Output flops at (um)
     - Cells
     - Inputs and distance
     - Why there
   * - 2
     - 40, 2
     - ``spare_lane2_INVx2_1``, ``_INVx2_2``, ``_AO21x1_1``, ``_AO21x1_2``
     - flop outputs, 55 um
     - nearest group to the south-west corner
   * - 6
     - 197, 3 to 13
     - ``spare_lane6_*`` (same four)
     - flop outputs, 45 to 52 um
     - nearest group to the south-east corner
   * - 7
     - 175 to 178, 94
     - ``spare_lane5_*`` (same four)
     - flop outputs, 50 to 55 um
     - nearest free group
   * - 5
     - 157, 22 to 25
     - ``spare_lane4_*`` (same four), which also take lane 7's terms
     - flop outputs, 32 to 33 um
     - nearest group
   * - 1
     - 59, 82 to 85
     - ``spare_ahb_west_AO21x1_2`` (high, which also takes the high pending flag) and
       ``spare_ahb_west_NOR2x1_1`` (low)
     - the lane's own inverters of flag and top bit, 13 and 44 um
     - those inverters lie beside the west AHB group
   * - 4
     - 137 to 139, 93 to 95
     - ``spare_ahb_east_INVx1_4``, ``spare_ahb_east_NOR2x1_1`` (high),
       ``spare_ahb_east_AO21x1_2`` (low)
     - flop outputs, 14 to 19 um
     - beside the east AHB group
   * - 3 and 0, high
     - 119, 77 and 81, 27
     - ``spare_centre_east_AO332x1_1``, which also takes lane 4's high term
     - lane 3's inverters 20 to 25 um; lane 0's flag inverter 20 um and the first inverter
       of its top bit 69 um
     - both lanes' nets pass the east centre group
   * - 3 and 0, low
     - as above
     - ``spare_centre_west_AO32x1_1`` (lanes 3 and 4), ``spare_centre_west_INVx1_6`` and
       ``spare_centre_west_AO221x1_1`` (lane 0 with lane 2's low term and the low pending
       flag)
     - 40 to 63 um
     - beside the low direction's OR

Per direction, the terms meet in one five-input OR beside the direction's flops: high in
the east centre group, low in the west one.

.. list-table::
   :header-rows: 1

   * - Function
     - High (``spare_centre_east_*``)
     - Low (``spare_centre_west_*``)
   * - seen = OR of the five terms
     - ``OR5x1_1``
     - ``OR5x1_1``
   * - pending, toggle
     - ``SDFHx1_1``, ``SDFHx1_2`` on dclk leaf ``clknet_leaf_32_dclk_tree``
     - ``SDFHx1_1``, ``SDFHx1_2`` on dclk leaf ``clknet_leaf_29_dclk_tree``
   * - pending's next value: reset_n & seen & ~flip_allowed
     - ``AND3x1_1``, ``INVx1_1`` (pending's true value)
     - ``AND3x1_1``, ``INVx1_1``
   * - toggle's next value: (reset_n & toggle) ^ (seen & flip_allowed)
     - ``OR2x2_1`` (~(reset_n & toggle) from the reset and the toggle's inverse),
       ``AO21x1_1``, ``XNOR2x2_1``
     - the same cells
   * - flip_allowed = reset_n & (wait count = 0), shared
     - ``AND3x1_2``, ``INVx1_2``
     -
   * - synchronizer
     - ``INVx1_3``, ``SDFHx1_3``, ``INVx1_4``, ``SDFHx1_4``, ``INVx1_5``, on hclk leaf
       ``clknet_leaf_15__03473_`` (22 um)
     - ``INVx1_2``, ``SDFHx1_3``, ``INVx1_3``, ``SDFHx1_4``, ``INVx1_4``, on hclk leaf
       ``clknet_leaf_13__03473_`` (8 um)

The wait count's zero is the routed netlist's own net for its low three bits, with the
top bit's inverted output. The toggle's next value folds the reset into the early inputs,
so that the late ``seen`` passes only two gates.

Event bit and read (``spare_ahb_east_*`` for bit 4, ``spare_ahb_west_*`` for bit 5):

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - trail0, trail1, event bit
     - ``SDFHx1_1``, ``SDFHx1_2``, ``SDFHx1_3`` with ``INVx1_1`` to ``INVx1_3`` for their
       true values, on hclk leaves ``clknet_leaf_16__03473_`` (east, 40 um) and
       ``clknet_leaf_10__03473_`` (west, 21 um)
   * - kept = ~(EVENTS write & wdata bit), from the routed netlist's write decode and the
       input buffer of ``hwdata[4]`` or ``hwdata[5]``
     - ``NAND2x1_1``
   * - next = (trail0 & ~trail1 & ~drst_seen) | (~trail0 & trail1 & ~drst_seen) |
       (bit & kept)
     - ``AO332x1_1``
   * - event bit's D = ~hrst & next
     - ``AND2x2_1``
   * - ``rdata_q[4]`` or ``[5]``'s D = next & EVENTS read | release 1.2's D
     - ``spare_centre_west_AO21x1_2`` for bit 4 and ``spare_ahb_west_AO21x1_1`` for bit 5,
       with ``spare_ahb_west_INVx1_4`` forming the EVENTS read select from the routed
       netlist's decode (shared). The read data flops lie between the centre and the AHB
       pins, and bit 4's gate in the east AHB group would have been 60 um from its flop.

Timing
------

Every new dclk path runs from a lane's output flops (lane branch) to the pending and
toggle flops (free branch) in one cycle of 625 ps, on RVT spares at SS. The lane branch
reaches its flops about 50 ps after the free branch reaches the spares, so about 545 ps
remain for clock-to-output, logic and wire. The stage of each term, with the flow's
timing on its extraction of the routed DEF (the record gives the sign-off figures):

.. list-table::
   :header-rows: 1

   * - OR input
     - Lanes
     - High slack (ps)
     - Low slack (ps)
   * - A
     - 2 (high); 2, 0 and the low pending flag (low)
     - +30.4
     - +28.0
   * - B
     - 1, with the high pending flag on the high side
     - +37.1
     - +48.6
   * - C
     - 6
     - +62.5
     - +23.2
   * - D
     - 7 and 5
     - +29.2
     - +11.5
   * - E
     - 3, 4 and 0 (high); 3 and 4 (low)
     - +12.4
     - +25.1

The two tightest are lane 7's top bit into the low toggle, through two AO21 and 45 um
to the west centre group, and lane 4's top bit into the high toggle, whose flop's inverted
output drives both the east AHB group and the lane's own path east before a NOR, the AO332,
the OR5, the AO21 and the XNOR. The pending flops keep +78 ps or more. No spare buffer is
left to mend a miss, so the remedies in metal are to form lane 4's high term in the free
``spare_ahb_east_AO332x1_2`` from the lane's true flag and top bit, which takes the NOR's
load off the flop, or to route the slow terms on M5 to M7. Sign-off timing decides
(run record "ECO 2: direction of clipped codes, in metal"). The lanes' output stage (``out_code`` to
the output register) gains a load on each lane's flag and top bit; its worst slack moved
from +165 to +140 ps, and the clipped-code toggle's from +203 to +116 ps, since the same
flag nets now run further.

The event logic runs on hclk at 2.5 ns with more than 0.7 ns to spare. The read data
flops of bits 4 and 5 also take the answer of a table access from dclk under the maximum
delay of one dclk period; those paths keep +255 and +173 ps (+352 ps in release 1.2),
since release 1.2's read data net now runs to the new gate. The toggle to the first
synchronizer stage is an asynchronous path under the existing maximum delay between dclk
and hclk.

Hold at FF. The new functional paths keep at least 20.7 ps (the synchronizer's second
stage from its first, both on one leaf). The clock stubs to the spare flops slow their
two hclk leaves by a few picoseconds, which takes the worst functional hold of the block
from 12.1 to 10.8 ps (the removal check of ``hresetn`` at the hclk reset synchronizer) and
the worst shift hold from 13.1 to 11.4 ps, on the flow's timing; the record gives the
sign-off figures. No path needs spare inverters in pairs or a longer route for hold.

Clocks and scan chains
----------------------

Each used spare flop is clocked from the leaf of its own branch whose nearest sink is
closest: the dclk flops on the free branch at 1 to 2 um, the synchronizers at 8 and
22 um, the event groups at 21 and 40 um (the hclk tree lies between the centre and the
AHB pins). The clock tree's other sinks and buffers stay as they are, and the sign-off
frozen check lists the 14 flops as the only changes of the tree.

Each group of flops goes into a scan chain just ahead of the successor of its nearest flop
of the same branch, so that no lockup latch is needed, and each synchronizer's first
stage is followed by its second. The neighbour may hang on another leaf of the same
branch (the west synchronizer follows a flop of hclk leaf 11 from leaf 13). Chain 12 (dclk free branch) grows from 580 to 584 cells
and chain 15 (hclk free branch) from 237 to 247. Both take an even number of inverting
flops, so their output inversion stays as it was (inverted for chain 12, true for
chain 15). Inside chain 15, though, the three AHB west flops at positions 99 to 101 turn
the load polarity of the next 114 flops around until the AHB east group restores it, so
release 1.2's scan patterns and chain list do not serve release 1.3, which hands off its
own. The spare flops take their neighbour's scan-enable leaf.

The scan shift check leaves out only a spare flop whose clock pin is tied, and is shown
to fail on a netlist in which an unused spare's clock is connected and the flop is left
off the chains.

Nets routed again
-----------------

The change destroys and routes again every net whose pins change: 74 new nets (one for
each used spare's output), and 60 nets of release 1.2 that gain or lose a pin (the lanes'
flag and top-bit nets, the reset, wait, decode and write-data nets, the two read-data
nets, six clock leaves, six scan-enable leaves, the scan links where flops go in, and the
tie nets of the groups used). That is 134 nets. The detailed router also moves about 40
neighbours, as it did in ECO 1, so the estimate is 175, and the goal allows 350.

What the change costs
---------------------

The change uses 74 of the 146 spare cells and none of the 12 tie cells. It uses every
OR5, OR2 and XNOR2, and every spare flop of the centre and AHB groups. What is left:

.. list-table::
   :header-rows: 1

   * - Group
     - Left
   * - lanes 0, 1, 3 and 7 (each)
     - 2 SDFHx1, 2 INVx2, 2 AO21x1, NAND2x1, NOR2x1
   * - lanes 2, 4, 5 and 6 (each)
     - 2 SDFHx1, NAND2x1, NOR2x1
   * - centre west
     - 2 INVx1, 2 AND3x1, AND2x2, AND4x1, AO332x1, OA331x1, OR3x1
   * - centre east
     - 2 INVx1, AND3x1, AND2x2, AND4x1, AO21x1, AO221x1, AO32x1, OA331x1, OR3x1
   * - AHB west
     - AO332x1, OR3x1
   * - AHB east
     - AO21x1, AO332x1, OR3x1

A next change that needs flops near the centre or the AHB block must take them from the
lane groups (lanes 3 and 4 lie 25 to 30 um from the centre groups) on new clock stubs, and
one that needs an XOR or a wide OR has none left. The AHB groups keep no inverter, NAND,
NOR, AND or flop, and no spare buffer is left anywhere, so a further event bit in hclk
(five flops and their logic) would in practice be a change in the base layers.

Building and sign-off
---------------------

``make LEVEL=eco2`` applies ECO 1's patches and this change's to a copy of the sources,
synthesizes the patched RTL as the equivalence reference, and runs ``eco2/change.tcl`` on
the final database of release 1.2, which make rebuilds first from the frozen scripts.
The stage records every cell's master, place and orientation, connects the spares,
stitches the chains, stops if any cell changed, destroys the wires of the changed nets
and routes them with incremental global routing and detailed routing. The timing ECO
stage only times the result, because repair would add or resize cells, and the final
stage places no fill, since no site was freed.

The sign-off configuration ``signoff/dpd_1600_eco2.toml`` includes the grade's locked
limits, lists the two new toggles as synchronized crossings under their spare names, and
has a frozen table against the grade's final DEF that keeps ports, pins, pin order, the
outline, the base layers and the clock tree (with the 14 spare flops as its exceptions).
Its goals hold cells added, removed, moved and resized at 0 and nets routed again at 350.

Verification
------------

The bench patch of this ECO checks each bit as the interface specification gives it:
high only, low only and both in one word, in lanes far apart and in consecutive words,
each direction in every lane, exact sums of 0 and 16383, the bound (also with a clip of
the other direction waiting for the pacing), the collision with a write of 1, and each
reset in mid-traffic with the first access after it. Since the sign-off bench takes twelve
runs at most, the checks ride on existing runs by plusarg: ``+test=registers +clip`` at
400 MHz hclk, ``+test=bypass +clip +hclk_ps=1877`` and ``+test=commit_idle +clip
+hclk_ps=4878`` at the ends of the bound's hclk range, and ``+test=capture +long_loop`` at
the end of ``cap_offset``'s range. The design review of this plan and its cases are in the
project's review table.
