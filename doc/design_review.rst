Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
were given only the requirements and the plan. They worked concrete cases through it
and reported faults that they could show. A second review of the plan added six
cases (C1 to C6). Each fault below was fixed in the plan and the specification, and
the last column names the bench run (``+test=NAME``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - dclk/oclk is 5/2, so ADC word ``j`` holds DAC samples ``20j + 5k`` plus an offset. A
       fixed lane and delay pair the right code with only about one word in four.
     - serious
     - oclk frequency-locked at 2/5; FIFO flushed at alignment, read on a fixed 2-in-5
       schedule; the paired sample steps by 20 and its delay alternates
     - ``fitter`` (bit-exact table after a block), ``capture`` (oclk phase swept over one
       dclk cycle)
   * - R2
     - With 9-bit weights, ``w x w`` is up to 2^18, so a 25-bit energy sum wraps after
       about 128 pairs, and the quotient lacked the x16 node scale.
     - serious
     - weights saturate at 511, error clipped to 8191, energy adds ``(w x w) >> 9``;
       step = ``-(16 E / W)``, shifted
     - ``energy`` (2^16 pairs on one node at full weight and error)
   * - R3
     - Pairs from held, invalid or uncorrected samples were accumulated, pushing
       converged nodes away by the whole settling error.
     - serious
     - a corrected flag rides with every code; a pair needs both codes corrected;
       flags cleared at alignment
     - ``filter``
   * - R4
     - An AHB table access could wait without bound for a hold, write mid-waveform, or
       lose its answer to a dclk reset.
     - serious
     - each access is decided once at the lanes' address stage and answered within a
       fixed bound; refused, during apply, or cut by a reset ends with ERROR
     - ``table``, ``resets``
   * - R5
     - A commit could not complete while the receiving branch was gated, so the fitter
       could never be started from idle.
     - serious
     - commit receivers, active registers and status synchronizers on free branches
     - ``commit_idle``
   * - R6
     - A node touched once by a light pair got a full-scale step.
     - serious
     - programmable energy floor (step zero below it) and step clamp
     - ``filter``
   * - R7
     - Eight lanes of 27 um left 24 um for a centre column that needs over 33 um for
       the accumulator macros.
     - serious
     - lanes about 23 um, centre column 40 to 60 um set from synthesis, accumulators
       as two back-to-back pairs
     - floorplan stage and the CI floorplan check
   * - R8
     - The dclk stage budget was about 100 ps too generous, and the cross-die stages
       had no margin.
     - serious
     - about 425 ps of logic per stage; first and last lane stages carry transport only
     - placed timing at SS (run records), setup at sign-off
   * - R9
     - Two macro rows do not fit an outline below about 100 um (four lanes).
     - serious
     - two rows only from six lanes up, else one row of back-to-back pairs
     - floorplan stage at the chosen ``LANES``
   * - R10
     - Rounding to 1/16 and then to LSB rounded twice; a node value was read in the
       wrong units.
     - minor
     - nodes in 1/16 LSB, rounded once from full precision, half up
     - ``workload`` (random codes against the model), ``bypass`` (half-LSB boundary)
   * - R11
     - The odd-row corner swap was placed before the read data existed.
     - minor
     - the swap flag rides down and acts on the read data
     - ``bypass`` (odd-row cases)
   * - R12
     - In shift, chains that pass from a short clock tree to a long one miss hold.
     - minor
     - chains ordered by tree, a lockup latch at each change of tree
     - shift-mode hold at sign-off, scan shift simulation
   * - R13
     - Halfword table writes break the two copies of a node.
     - minor
     - the table window takes 32-bit words only; other sizes get ERROR
     - ``table``
   * - R14
     - The unit cell estimates did not give the required saving at four lanes.
     - minor
     - about 9,200 cells per lane and 8,200 shared, replaced by the first synthesis
     - first synthesis record in runs/
   * - R15
     - The DAC output and ADC input registers had no hold margin where they were placed.
     - minor
     - ADC register on a short free oclk branch at the pins; output register placed
       so that its wire meets the DAC hold
     - port hold at FF and SS at sign-off
   * - C1
     - A read start through a synchronizer moves the word-to-sample mapping by four or
       eight samples from one start to the next, and capture restarted after every
       block, so a calibrated offset kept failing.
     - serious
     - capture aligns once and keeps running through solve and apply; every alignment
       sets ``CAP_STALE`` and no pair is used until software measures the offset with
       the snapshot register and commits
     - ``capture``, ``fitter``
   * - C2
     - Twelve registers in series gave 12 cycles from port to port.
     - serious
     - ``C = (b - a) x 2^10`` computed in parallel with ``A``; eleven registers; latency
       defined from port to port
     - ``workload`` (``FIGURE latency_cycles``)
   * - C3
     - An apply read that met a sample read a wrong word and wrote it, with the steps
       added, into every replica.
     - serious
     - apply reads are decided and answered like writes, and a refused read is repeated
     - ``fitter`` (apply under periodic holds with traffic)
   * - C4
     - At ``mu`` = 0 every node corrects the whole error as if alone, so the error grows
       fourfold per block; at ``mu`` = 1 it oscillates.
     - serious
     - a fixed shift of 2 on every step
     - ``fitter`` (several blocks, error shrinks)
   * - C5
     - A dclk reset during apply leaves the two copies of a node unequal, and old
       accumulator contents enter the next block.
     - serious
     - every block starts with a clear of all accumulator words; a dclk reset sets
       ``DRST_SEEN`` and clears correction until software loads and commits
     - ``resets``
   * - C6
     - An hclk reset during a commit or table write changed the data while dclk
       captured it.
     - serious
     - data sent from holding registers without reset, loaded only while the handshake
       is idle; hresetn clears only the request
     - ``resets``

Changes during implementation
-----------------------------

Changes to the clock plan were made after the review. D1 came from the first sign-off
runs. A reading review of the clocking after D1 found no serious fault and raised K1 to
K3. The fixes for K1 to K3 have not been reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - fclk came from a toggle flop. In zero-delay netlist simulation the flop's update
       came after the dclk registers had loaded, so fclk registers took their new values
       and five bench runs failed on the synthesized netlist while the RTL passed.
     - serious
     - fclk comes from a clock gate on the muxed dclk that passes every other pulse, so
       every fclk edge is a dclk edge in the netlist as in the RTL
     - gate-level runs of every bench run at sign-off; setup and hold of the 2:1 paths
   * - K1
     - The reset synchronizer outputs rise as soon as a pin falls, and fed the clock gate
       enables and the divider's phase flop directly. A fall of ``drst_n`` just before a
       dclk edge changed the divider's enable inside its latch window, so a runt fclk
       pulse could reach every fclk register and the accumulator clocks. The lane,
       capture, fitter, FIFO write and shadow register gates had the same fault. No timing
       check saw it, because the reset pins are timed with hold removed and with a
       maximum delay that ignores clock latency.
     - moderate
     - every gate enable and the divider take a copy of their reset from one flop on a
       free branch (the fitter's from dclk, since fclk stops in reset), so an enable
       changes only just after a clock edge; the shadow registers decode their own write
       for the extra edge at reset exit
     - the reset-entry bench run at several phases of ``drst_n`` against dclk, on both
       netlists; the gate-enable paths from the registered copies, timed as ordinary
       clock-gating paths in sign-off
   * - K2
     - The clock gate's simulation model took its enable only when the clock changed,
       while the cell's latch follows the enable for the whole low phase, so an enable
       that changed in the low phase was lost in simulation.
     - moderate
     - the model also wakes on ``ENA`` and ``SE`` and follows them while the clock is low;
       the gated clock is still set in the clock's own process, as D1 requires
     - the reset-entry bench run at several phases of ``drst_n`` against dclk, on both
       netlists
   * - K3
     - The root clock muxes are AND-OR cells and not glitch-free, and no order was given
       for changing ``scan_mode`` and the clocks between modes.
     - minor
     - ``scan_mode`` changes only while both inputs of every root mux are low; the order
       of stopping and starting the clocks is given in the specification (Clocks, gating
       and scan)
     - not simulated, because no bench run toggles sclk; a rule for integration

Review of ECO 1
---------------

The plan for the clipped-code event (ECO 1) was reviewed before its patch was written,
by a reviewer who had no part in it and was given the requirements, the specification
and the ECO plan. No serious fault was found. Each fault below was fixed in the plan, the
interface specification or the ECO's scripts before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - While an apply is paused (``TBL_MID_UPDATE`` set, ``wave_hold`` low) the lanes
       still correct with the partly updated table. With every node at +200 and
       ``cur = 16380`` the sum is 16393, so the flag is set, while the draft
       specification excluded codes corrected during an update.
     - moderate
     - the definition counts every corrected code, during a paused apply too, since its
       clip reaches the DAC; the logic qualifies the flag by the lane's table-read flag
     - ``registers +clip`` (a clip during a paused apply sets the bit)
   * - E2
     - The draft put the lane flag at edge n+10, but the final sum only exists in the
       stage that ends at n+9. A flag beside the output register would sit about 195 um
       from lane 0's adder and miss setup by about 225 ps.
     - moderate
     - the flag loads at edge n+9 beside the corrected-code register; the toggle flips
       at n+10, the edge that puts the code on ``dac_data``; bound and hold text restated
     - sign-off setup at SS on the ECO layout; ``registers +clip`` (bound)
   * - E3
     - With the flag at n+10 the last word's flag is cleared only if the lane branch
       clocks once more after the output register, which the specification does not
       require. A flag held at 1 would flip the paced toggle every 16 cycles and set
       the bit forever after a clear.
     - moderate
     - fixed by E2: edge n+10 must clock the last word into the output register, which
       reloads the flag with the next word's zero
     - ``registers +clip`` (bit stays clear after a clear once traffic stops)
   * - E4
     - "The nearest leaf of its own clock tree" could put the hclk flops on the gated
       register-bank branch, which clocks only for shadow writes, or the toggle on the
       capture branch, which is off until capture is enabled.
     - moderate
     - each new flop takes a leaf of the branch that clocks it in the patched netlist,
       found from the branch's driving gate: lane branch, free dclk, free hclk
     - the ECO stage's log (branch of each new flop); ``registers +clip`` with capture
       disabled
   * - E5
     - The flag adds about 1.5 fF to the sum's top bits in a stage closed at +19 ps, and
       a repair of new cells only cannot speed up their drivers.
     - moderate
     - a top bit's driver may be resized in place, listed in the record; target at least
       0 ps on that stage
     - sign-off setup at SS; the ECO record's before-and-after table
   * - E6
     - Lanes 0 and 7 sit 85 to 105 um from the centre, not 80, and the margin of the
       flag path is about 230 ps once uncertainty, skew, OCV and the flop are counted,
       not 400.
     - minor
     - figures restated in the plan
     - sign-off setup at SS
   * - E7
     - The verification plan left out resets at their minimum length, reset in each
       cycle of the change's passage, a clear on a detection edge, an access right
       after each reset, a paused apply, and a random start state.
     - moderate
     - the clip checks cover the bound, the clear on a setting edge, the paused apply,
       each reset at its minimum length in clipping traffic and in each of 12 hclk cycles
       of the event's passage, and a read in the first cycle after each reset; the
       sign-off's gate-level runs start every run from random states
     - ``registers +clip``; sign-off ``gatesim``
   * - E8
     - Each scan flop inverts, so a chain that takes new flops inverts every bit after
       them, and the release 1.0 list of orders and inversions no longer holds.
     - minor
     - the ECO writes the chains' order and inversions again from its database
     - the scan shift simulation through every chain on the ECO netlist
   * - E9
     - A change found register by register misses a port whose output logic changed
       without a register.
     - minor
     - output ports, macro inputs and clock-gate enables are compared too
     - equivalence of the ECO netlist with the patched RTL
   * - E10
     - The resynthesized netlist as the only reference proves the ECO netlist against
       synthesis, not against the patched RTL.
     - minor
     - sign-off's RTL check and the equivalence target compare the ECO netlist with the
       patched RTL
     - sign-off ``rtl`` and ``equiv``; ``make LEVEL=eco1 equivalence``

Review of the 1.6 GHz grade
---------------------------

The plan of release 1.2 (the 1.6 GHz grade) was reviewed by one reviewer who had no part
in it, with the requirements, the specification and the plan. The reviewer timed the
grade's first layout at 625 ps, one corner to a session, and worked the stage budget,
the macro read, the 2:1 crossings and the commit bus at FF, DAC hold, scan shift, the
capture range and the cycle counts in nanoseconds. No timing case failed. The rows below
were fixed in the plan, the specification, the interface specification and the
integration notes, or in the grade's settings and the scan shift check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 30 spare scan flops are on no chain, so the scan shift check fails its coverage
       (8,568 of 8,598 scan flops on a chain) and ``make signoff`` cannot pass.
     - serious
     - the scan shift check leaves out flops named ``spare_*`` that are on no chain and says
       how many; any other flop off the chains still fails it. A change that uses a spare
       flop clocks it and stitches it in metal
     - own check ``scan_shift`` on the grade
   * - G2
     - "The loop must fit in 30.0 ns" counts the block's own share (about 200 of the 383
       samples) as if it were outside, so the chip team would allow 16 ns too much.
     - moderate
     - the plan, the interface table and the integration notes give the delay outside the
       block: about 14.3 ns at 1.6 GHz, 15.5 ns at 1.48 GHz
     - bench ``+test=capture +long_loop`` of release 1.3: a loop at the end of the range
       calibrates to ``cap_offset`` 383 and an applied block matches the model bit for bit
       (release 1.2's bench is kept unchanged)
   * - G3
     - The spare mix does not hold the 1.1 change it was sized from: no OR5, AND4 or
       OA331, AO332 only 40 um away beside the AHB pins, 18 of the 21 inverters, and every
       spare RVT where 24 of the 81 cells of 1.1 were LVT.
     - moderate
     - the centre groups add an OR5, an AND4, an OA331, an AO332 and two inverters each
       (146 spares in all); the spares stay RVT as the grade asks, and the plan says that a
       lane-flag change on an RVT spare must check its stage
     - the grade's DEF, listed by ``scripts/def_cells.py named spare_`` and drawn in the
       layout picture; no mapping run of the 1.1 patch onto the spares was made
   * - G4
     - The budget's 90 ps flop term is low for flops that drive a multiplier's recoding
       (127 ps clock to output and 33 ps of setup), and the "20 ps aside" was not what the
       specification did: its 425 ps is 467.7 / 1.10.
     - minor
     - the budget divides by 1.10 (379 ps at 625 ps) and states the heavier flop term and
       the real skew that pays for it
     - the path reading at SS on the grade's final layout; sign-off setup at SS
   * - G5
     - The ``CODE_CLIPPED`` bound of 10 hclk cycles fails for a fast hclk: the 15 dclk cycles
       of hold-off and five hclk edges must fit in 10 hclk cycles, so hclk at most 533 MHz
       at 1.6 GHz (493 MHz at 1.48 GHz); "205 MHz or more" is false at 600 MHz.
     - minor
     - the interface specification, the specification and the integration notes give the
       range, 205 to 533 MHz (190 to 493 MHz at 1.48 GHz)
     - bench of release 1.3: the clip checks of bits 3, 4 and 5 at hclk 532.8 MHz
       (``+test=bypass +clip +hclk_ps=1877``) and 205.0 MHz
       (``+test=commit_idle +clip +hclk_ps=4878``); release 1.2's bench is kept unchanged
   * - G6
     - Text errors: the fitter's -57 ps in 1.1 is a 1237 ps data path with 17.8 ps of net
       skew, not 57 ps of skew; the stage edges of the final add and the compress were one
       late; the macro read's 137 ps was given to the address wire; the spare area was
       about 20 um2, not 45; the solve time at 800 MHz is 29.4 us, not 32 us.
     - minor
     - corrected in the plan and the specification
     - the path reading of 1.1 at 625 ps

Review of ECO 2
---------------

The plan of release 1.3 (ECO 2, the direction of clipped codes in metal from the grade's
spare cells) was reviewed by one reviewer who had no part in it, with the requirements,
the specification and the plan. The reviewer worked a high and a low clip in one word, in
lanes 0 and 7, and in consecutive cycles with the pacing wait running; a clip event in
the cycle of a write of 1; a dclk and an hclk reset with an event in each stage of its
passage; hclk at 205 and 533 MHz; the longest new wire at SS; the spare flops in shift
and capture; and which spare kinds run out. The reviewer also evaluated the netlist logic
of the six event and toggle flops against the RTL on 20,000 random states each, with no
mismatch, and found every net of release 1.2 that the map names to be what the map says.
The bound holds at both ends of the hclk range, and no reset sets a bit spuriously.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 14 spare flops keep their spare names, and nothing pairs them with the RTL's
       registers: the equivalence proof ended without an answer twice (exit 2, after about
       9 and 13 minutes), so CI's equivalence step and the release cannot pass.
     - serious
     - the change stage lists the register that each spare flop holds, and the equivalence
       target gives those registers their layout names in its copy of the synthesis stage
       list, which only guides the search
     - ``make LEVEL=eco2 equivalence`` (EQUIVALENT) in CI; sign-off ``equiv`` and ``rtl``
   * - S2
     - The interface said that a read one hclk cycle later shows both bits. A write of 1
       to bit 3 (or an hclk reset) in the cycle between bit 3's event and bit 4's clears
       bit 3 and leaves bit 4, so ``EVENTS`` reads 0x10 until the next clip; the reverse
       leaves a clip with no direction.
     - moderate
     - the interface specification states that the bits stay independent sticky bits,
       which such a write or reset can leave disagreeing until the next clip of that
       direction; no design change, since each bit then follows bit 3's rules exactly
     - bench ``+test=registers +clip``: reads of ``EVENTS`` at every hclk edge, and writes of 1
       around each direction bit's setting edge; RTL simulation sets the three bits on one
       edge, so the split itself is not produced
   * - S3
     - The worst new path (lane 4's top bit into the high toggle) had +8.7 ps on the
       flow's timing, and no spare buffer is left to mend a miss.
     - moderate
     - the plan names the path and the metal-only remedies: lane 4's high term through the
       free ``spare_ahb_east_AO332x1_2`` from the lane's true flag and top bit, or the
       term's wires on M5 to M7; sign-off timing decides
     - sign-off ``slack`` at SS (run record "ECO 2: direction of clipped codes, in metal")
   * - S4
     - The plan said hold stays where release 1.2 had it and hclk keeps more than 2 ns.
       The new clock stubs on two hclk leaves took the worst functional hold at FF from
       12.1 to 10.8 ps (``hresetn`` removal at ``u_hrst_sync``) and shift hold from 13.1 to
       11.4 ps; bit 4's read gate 60 um from its flop took the worst hclk setup from +370
       to +252 ps. One chain link runs from leaf 11 to leaf 13.
     - minor
     - bit 4's read gate moved to the west centre group, 25 um from its flop; the plan gives
       the figures
     - sign-off ``slack`` in both modes (run record "ECO 2: direction of clipped codes, in metal")
   * - S5
     - The three AHB west flops enter chain 15 at positions 99 to 101, which turns the load
       polarity of the next 114 flops around until the AHB east group restores it, so
       release 1.2's scan patterns and chain list do not serve release 1.3.
     - minor
     - the plan and the integration notes say so, and release 1.3 hands off its own chain
       list
     - own check ``scan_shift`` on release 1.3's chain list
   * - S6
     - The plan's goal for nets routed again (350) differed from the configuration's (300).
     - minor
     - the configuration takes 350, twice the plan's estimate of 175
     - sign-off ``goals``

Review of the four-lane derivative
----------------------------------

The plan of release 1.4 (the four-lane derivative) was reviewed by one reviewer who had no
part in it, with the requirements, the specification and the plan. The reviewer worked the
pairing at four lanes by hand for each pick at both ends of ``cap_offset``'s range (8 and
191), for even and odd reads and across an alignment, a clip in each lane of a 64-bit
word, the outline against the macros, halos, strip and pin counts per edge, the commit
bus to eight table macros at FF, the latency with the shorter transport, the idle ratio,
the drop on the smaller grid, and the chains, lockups and shift hold. The pairing holds:
every take matches the formula, the deepest is 48 cycles behind its read and inside the
20 slots, no take comes after its read, and an alignment moves every pair by four
samples. Row L10 was found while the RTL change was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The interface said that ``CLIP_HIGH`` and ``CLIP_LOW`` exist in release 1.3 only, and
       the plan gave the 1.48 GHz part's register map, while release 1.4 carries release
       1.3's function: a clip to 16383 in lane 2 reads ``EVENTS`` = 0x18 from the RTL where
       a bench written from the interface would expect 0x08.
     - serious
     - the interface gives bits 4 and 5 in releases 1.3 and 1.4, with the 1.48 GHz hclk
       range and reset length for release 1.4; the plan names release 1.3's register map
     - bench ``+test=bypass +clip`` at 2028 and 5263 ps of hclk, ``+test=registers +clip``
   * - L2
     - The specification still spoke of eight lane flags, eight codes per cycle, 220 um of
       transport and 1,250 macro inputs.
     - minor
     - the text gives ``LANES`` and both sizes' figures
     - bench clip run with a clip in each lane 0 to 3
   * - L3
     - The outline was derived again at every synthesis, and the die goal leaves room for
       only 44 um2 more cells: at 3,821 um2 the core takes one more row and the die
       12,918 um2, over the goal of 12,900.
     - moderate
     - the outline is frozen with the RTL (``core_size`` in the derivative's settings); the
       floorplan with it is the same DEF as before
     - own check ``outline`` and the sign-off die-area goal
   * - L4
     - The west and east pin window was given from the core edge; the flow measures it from
       the die edge.
     - minor
     - the plan gives it from the die edge
     - ``check_floorplan`` pin sides
   * - L5
     - The plan counted about 600 macro inputs that need 50 ps of hold; the macros have 912
       (8 x 42 and 4 x 144), and the accumulators' pins do not shrink with the lanes.
     - minor
     - corrected in the plan, with the expected hold-cell share a little above 3.4%
     - own check ``hold_cells``
   * - L6
     - The eight-lane chains held 534 flops, not about 600; the die is 0.78 as wide, not two
       thirds; the longest chain at four lanes is 355 flops, so a shift takes 3.55 us.
     - minor
     - corrected in the plan
     - own check ``scan_shift``
   * - L7
     - The idle state's list of running branches left out the divider, reset copies, commit
       receivers, active configuration, table bus, status synchronizers, the pair buffer's
       read side and the ADC input register, none of which shrink with the lanes.
     - minor
     - the plan lists every free branch and bounds the ratio at about 5%
     - own check ``idle_power``
   * - L8
     - The plan named the derivative's bench patch, which was not yet in the tree, so a
       clean build of the level stopped.
     - minor
     - the bench patch is part of the release
     - CI steps of the derivative from a clean clone
   * - L9
     - The plan said that the derivative meets every target before any sign-off of it.
     - minor
     - the plan states the targets; the run record gives the measured results
     - ``make signoff`` and the derivative's run record
   * - L10
     - A pair formed in the dclk cycle in which a commit of a new ``cap_offset`` or
       ``adc_pick`` takes effect is formed and judged under the old settings and may be
       used, while the specification said that no pair is used after such a commit. The
       same holds at eight lanes.
     - minor
     - the specification states it; the pair is consistent with the old settings, so no
       design change
     - no run produces it: the bench commits offsets while ``CAP_STALE`` is set, when no
       pair is used in that cycle either

Review of release 1.5
---------------------

The plan of release 1.5 (release 1.1 implemented again with clock gates on the macros, the table
bus registers and a five-row sample delay store) was reviewed with the requirements, the
specification, the interface, the plan and the power breakdown of release 1.1. The patched RTL was
worked edge by edge through a table write and read, a launch during ``drst``, reset entry and exit
with the lane gate open and closed, the gate closing and opening between words, ``wave_hold``
edges, the fitter's clear, accumulate, solve and apply, and scan entry and exit. The enables were
timed on the routed database at SS and FF, and the figures of the level's first sign-off run were
read. The RTL keeps release 1.1's function in every case worked. The faults are in the clock
tree, in what the power goal measures, in the store's pointer and in the specification's reset rule.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Own check ``clock_tree`` fails: dclk skew at SS is 61.2 ps (limit 60), from
       ``u_lane[5].u_lane/bus_wdata_s1[31]`` (bus branch, 296.2 ps) to
       ``u_lane[3].u_lane/u_even/u_ram/clk`` (357.4 ps). The plan expects a bank gate to clock
       its macro a few picoseconds later than release 1.0's BUFx16f. At SS the ICGx4 takes
       73 to 83 ps from CLK (252.3:299.0 ps) to GCLK (325.6:382.3 ps), and this gate stands
       17.0 um from its feed net. Every macro pin now arrives about 50 ps after the mean
       register, and hold cells rose from 2,988 (3.47%) to 4,173 (4.62% of cell area).
     - serious
     - each macro gate is fed from the net one level above the leaf feed and takes the LVT
       flavour of the root cells (commit 8819248); the plan gives the gate's measured delay
     - own check ``clock_tree`` on release 1.5's layout
   * - P2
     - The goal is met through the start-up share of the workload run. Sign-off gives
       ``power_mw`` 105.71 (goal 152.0), and about 50 mW of the gain is bank clocks during
       the table load under ``wave_hold``, which is 81% of the run. In the sustained window
       every sample reads both banks, so the banks are clocked on every edge as before, and
       ``idle_power`` measures 45.25 mW of standard-cell power there against 48.67 mW,
       7% back where the goal's note in the limits asks for about 17%. With the 54 mW of macro
       estimates the window draws about 178 mW. The same run with a window of 40,000 cycles
       instead of 3,000 changes no function and gives about (89 x 8.8 + 178 x 27.0) / 35.8
       = 156 mW, over the goal (estimate from the run's two measured figures).
     - moderate
     - the plan and the README say that the goal is met on the whole-run figure and give
       the figures of the sustained window beside it; the locked goal is not changed here
     - sign-off ``power`` (whole run) only. Not covered at full load. A goal on the window
       figure would cover it.
   * - P3
     - ``row_sel`` is a one-hot ring that does not recover. After a scan shift that is left
       without a ``drst`` (the specification's scan exit asks for none), ``row_sel`` = 00000
       freezes the store, and every word leaves with code 0, markers 0 and no correction.
       With 00011, rows 0 and 1 are ORed into stage 7. Release 1.1's shift stages flushed
       themselves within eight lane edges.
     - minor
     - the ring recovers: ``row_sel <= {row_sel[3:0], ~|row_sel[3:0]}`` returns to one row
       within five lane edges (commit 48bf6f1)
     - own check ``scan_exit`` (releases 1.5 and 1.6): each of the 32 pointer values is shifted
       into the chains of the final netlist and becomes a single row within five lane edges of
       traffic without a reset; it fails a netlist whose pointer is a plain ring
   * - P4
     - The specification's rule that every clock gate is forced open while its domain is in
       reset (Resets), and reset entry edge 2 in the interface, no longer hold. Row gates 1
       to 4, the 16 bank gates and the 8 accumulator gates pass no edge during ``drst``. Rows
       1 to 4 keep their pre-reset samples, read flag included, and stage 7 reads them at
       the first four lane edges after exit. Only the ``valid[6]`` mask keeps them from
       ``rd_s8`` and the clip flag. The specification's clock table still puts the banks on
       the lane branch.
     - minor
     - the specification (Resets) names the gates that reset forces and says that the store
       rows and macros are not reset, and its clock table gains the new gates. The mask stays,
       since it is needed.
     - bench ``+test=resets`` and ``+test=reset_lengths`` (mid-traffic ``drst``, pass). The
       rule's text is checked by no run.
   * - P5
     - Steady full-load gains: the built tree has 773 clock buffers against release 1.0's 526
       (lane branch 375, five row branches 136 for 680 sinks, bus branch 70). Even so, the
       window of sustained traffic measures clock 6.14 mW (release 1.1: 6.91), sequential
       19.96 (22.46) and combinational 19.16 (19.30), which is 3.42 mW back against the
       plan's 3.8 mW.
     - no fault
     - none needed. The plan's table of gains should give the measured figures.
     - own check ``idle_power`` (workload window)
   * - P6
     - Latency with the store: a word in S1 after lane edge E1 is written to row k at E2
       (``row_sel`` = k) and taken by stage 7 at E7, when the pointer returns to k. That is
       six lane edges after S1, as ``code[7]`` in release 1.1, and it holds when the lane gate
       closes between words, because the pointer and the rows see only lane edges.
     - no fault
     - none needed
     - bench ``+test=workload`` (latency 11, spread 0), sign-off goals
   * - P7
     - Bus gate at the first and last cycles: the launch at E0 sets ``bus_valid`` and
       ``state`` = Flight together, so ``u_bus_gate`` passes E1 to E5. E1 takes the new fields
       with ``bus_valid`` high, E2 takes ``bus_valid`` low and ``wdata`` from
       ``bus_wdata_s1``, and the macro writes at E3. Fields change only at a launch. A launch
       during ``drst`` (state held Idle) comes at exit edge 2 at the latest, and forced edge 3
       takes it.
     - no fault
     - none needed. Edges E3 to E5 are passed without need (a gate on ``age`` < 2 would save
       them).
     - bench ``+test=table``, ``+test=fitter``, ``+test=resets`` (table crossings)
   * - P8
     - Enable setup at SS on the routed database (SS SPEF, 20 ps uncertainty, no derate):
       bus gate 235.2 ps, row gates 133.7 ps (worst from ``u_bus/state[1]`` through
       ``lane_open``), lane gate 136.2 ps, bank gates 148.0 ps, accumulator gates 203.5 ps.
       Hold at FF is at least 117.0 ps. A 5% derate on about 500 ps of clock and data costs
       about 40 ps.
     - no fault
     - none needed
     - sign-off ``slack`` (func SS with 5% OCV, pass)
   * - P9
     - Scan: chain 9 goes from the lane branch to bus, row 0, row 1 and row 2, and chain 10 from
       row 2 to rows 3 and 4 and then cap, with a lockup latch at each change (13 in all).
       Each change jumps from the east end of one serpentine to the west end of the next
       (about 200 um of scan wire), which is harmless at 100 MHz.
     - no fault
     - none needed
     - sign-off ``slack`` (shift FF hold), own check ``scan_shift``
   * - P10
     - Equivalence: the job needs only the clock ports (dclk, oclk, hclk, sclk) and
       ``scan_en`` = ``scan_mode`` = 0, since the new gates are ICG cells in both designs, and
       the lockup latches feed only SI pins. ``tools/equiv_job.tcl`` reads the top
       ``design.json`` rather than ``lp/design.json``. The clock lists are the same, so the
       result stands.
     - no fault
     - none needed
     - sign-off ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``structure`` (13 listed latches)
   * - P11
     - Macro read data after a gated edge: both models change ``rd_out`` and ``rdata_out``
       only on an edge with ``ce`` or ``ren``, and the gates remove only edges without it. The
       lanes zero the corners when neither pick is set, and the fitter's solve and apply
       read ``ram_rdata`` held from the last enabled read, as in release 1.1.
     - no fault
     - none needed
     - bench ``+test=fitter``, ``+test=energy``, ``+test=table``
   * - P12
     - Idle ratio: idle standard-cell power stays at 1.489 mW (release 1.0: 1.494), and the
       full-load figure falls to 45.25 mW, so the ratio rises from 3.1% to 3.3%, far under
       15%.
     - no fault
     - none needed
     - own check ``idle_power``

Review of release 1.6's plan
----------------------------

The plan of release 1.6 (release 1.5 implemented again with a lighter clock tree, leaf clock gates
on registers that load seldom, and the row fraction in the lanes' delay store) was reviewed with the
requirements, the specification, the interface, the plan, its RTL patch and settings, the release's
run record and its first layout. The patched RTL was worked edge by edge through a sample's passage
of the store, reset entry and exit, a table operation pending at reset entry, a division and a take
of the capture slots. On a copy of the final layout with its extraction, the enables of every new
gate, the store and fraction paths, the 2:1 crossings and the setup at SS of every endpoint within
20 ps of hold at FF were timed in the functional mode at SS and FF, and the scan links into the new
gates in shift mode at FF. The own checks ``clock_tree`` (SS, TT, FF) and ``hold_cells`` and the
instance power of the workload window were run on the same copy. The RTL keeps release 1.5's
function in every case worked. The faults are in the plan's power budget and in its text.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The expected gains (1.0, 1.1 and 0.5 mW) add up to 2.6 mW, under the 2.61 mW that the goal
       asks of the standard cells. The measured column reads "see below" with nothing below it,
       and the plan cites the run record as "Release 1.6", which is not its title. By the own
       check the gates give 1.62 mW (44.30 to 42.68 mW) and the fraction in the store 0.19 mW
       (42.68 to 42.49 mW), less than half of its 0.5 mW and under the 0.3 mW that the run
       record gives as the spread between layouts. Sign-off reads 176.13 mW on this layout,
       0.47 mW under the goal, and read 176.70 mW on the second attempt, over it.
     - moderate
     - the plan gives the measured gains and the sign-off figure with its margin, and cites the
       run record by its title. It either gives a reason to keep the fraction change, whose gain
       cannot be told from the spread, or drops it.
     - sign-off ``power`` over the window (176.13 mW, goal 176.6 mW), own check ``idle_power``
   * - Q2
     - The method reads each measure against a layout without it and otherwise alike, and the
       table lists the gates and the fraction as two measures. The make include applies
       ``lp2/rtl.patch`` whole under one measure name, so no run of ``make LEVEL=lp2`` builds the
       gates without the fraction. The 42.68 mW came from a patch that the repository does not
       hold.
     - minor
     - the patch is split into the gates and the fraction, each under a measure name of its own,
       or the plan says that the fraction's figure comes from a one-off build
     - the run record's table, rebuilt with ``make LEVEL=lp2`` and the measure names of each row
   * - Q3
     - The plan and the specification say that no register behind a new gate is written in
       reset. A table access whose request is up and not yet acknowledged when ``drst_n`` falls,
       with no apply under way, keeps ``table_go`` high while ``state`` is held at Idle and
       ``apply_go`` is low (``frst``), so ``issue`` is
       high and ``u_field_gate`` passes every reset edge until ``table_seen`` falls, loading
       ``bus_write``, ``bus_bank``, ``bus_addr`` and ``bus_wdata`` each time. These are the edges
       at which release 1.5's ``if (issue)`` loaded them, so the fields take the same values and
       the gate needs no forcing.
     - minor
     - the plan and the specification say that the table bus fields load in reset only through
       their own enable, as before
     - bench ``+test=resets`` (dclk reset in each crossing of a table access),
       ``+test=reset_lengths``
   * - Q4
     - The plan says that the registers behind the new leaf gates are clocked a gate's delay later
       than the registers that feed them, and in its scan section that the tree balances them with
       their branch. The layout does the second. At SS the tree reaches the slot, pair and hold
       gates at about 237 ps and the step gate at 192 ps (midpoints of early and late), and their
       registers at 296 to 307 ps, where the hold registers that feed the slots stand at 298 to
       300 ps and the level's mean is 312 ps. The two table bus gates hang on the root mux output,
       so the tree script places them at the die centre as roots of their own in the LVT flavour,
       where the plan calls them leaf gates of the free branch.
     - minor
     - the plan states the measured arrivals and the two root gates, so that the hold budget and
       the scan argument rest on what was built
     - own check ``clock_tree``, sign-off ``slack`` (hold at FF)
   * - Q5
     - The plan says that the idle ratio rises slightly against the smaller full-load figure. Idle
       power falls too, from about 1.5 to 1.302 mW, because the lighter tree also runs when idle,
       so the ratio falls from 3.3% to 3.1% (limit 15%).
     - minor
     - the plan gives the two figures
     - own check ``idle_power``
   * - Q6
     - The plan gives sizing recovery's figures (2,291 cells, 0.08 mW, setup 19.4 to 8.2 ps) as
       measured with the new tree. The run record measured them on T1 (50 ps edge, 36 sinks), not
       on the release's tree or RTL, and on release 1.5's database the stage left three router
       violations and its extraction stopped. Timing does not stand in the way. Of 1,515
       endpoints within 20 ps of hold at FF (worst 10.8 ps), none has less than 120 ps of setup at
       SS with the 5% derates, so downsizing toward the 5 ps margin reaches no hold-critical path
       and slows at FF the paths that it touches, and a hold buffer added after it (about 25 to
       35 ps at SS) still fits.
     - minor
     - the plan names T1 as the database of the figures. Taking the option needs a run on the
       release's routed database, with CI's routing checks and sign-off timing at SS and FF.
     - not run on the release. CI routing and sign-off ``slack`` would cover a run with recovery.
   * - Q7
     - A row gate per lane, against the root row gates. The root gates close their enables with
       168.3 ps of setup at SS (``valid_pipe[8]`` through ``lane_open``) and 133.5 ps of hold at FF
       (``row_sel[0]``). A gate beside a lane's store would stand a level above that lane's leaves,
       as the capture leaf gates do (about 240 ps at SS), and take ``lane_open`` and
       ``row_sel[k]`` across up to 100 um, which ``row_sel`` now crosses to lane 0's ``fr_s6`` with
       120.2 ps to spare, so both checks would still close. The five root branches draw 0.263 mW
       (gates 0.013 mW, 100 buffers 0.249 mW). A leaf gate and its buffer passing one edge in five
       draw about 8 uW for 43 sinks (the pair entry gates), so 40 gates for 27 sinks each would draw
       about 0.25 to 0.32 mW, as much as the root branches, and the plan's reason stands. A lane
       copy of the pointer one edge late writes row k where the pointer stands at k+1, so stage 7
       takes each sample four edges after its write (latency 10), and one edge early gives
       latency 7. The root gates cannot do this, because gates and
       readers use one pointer register.
     - none (holds)
     - none needed
     - every bench run with valid words fails at its first word (latency check, ``+test=workload``
       latency figures and the spread goal), and own check ``scan_exit`` checks each row gate
       against the pointer on the netlist
   * - Q8
     - Fraction path. A sample in S1 before edge n+2 is written into row k (``row_sel`` = k) at
       n+2. The pointer stands at k+4 before n+6, and ``fr_part[j]`` is selected by
       ``row_sel[(j+4) mod 5]``, so ``fr_s6`` takes row k at n+6, one edge before stage 7 takes
       the same row, and row k is next written at n+7. In ``drst`` the pointer is held at row 0 and
       only row 0's gate is forced, so at exit edges 3 to 6 ``fr_s6`` reads rows 1 to 4, which hold
       samples from before the reset, or X after power-up. Those samples have ``valid[6]`` low, so
       ``rd_s8`` is low, ``out_code`` takes ``code_s8`` and no clip is flagged. The first word,
       taken at exit edge 3, is written into row 2 at edge 5, which ``fr_s6`` and stage 7 read at
       edges 9 and 10. Setup at SS is 120.2 ps and hold at FF 27.3 ps.
     - none (holds)
     - none needed
     - ``+test=workload`` (random codes and table, every word compared, so a wrong row gives a
       wrong correction on almost every sample), ``+test=bypass`` (odd-row cases on two rows back
       to back), ``+test=resets`` (traffic after a mid-traffic dclk reset)
   * - Q9
     - Enables of the 26 new gates. Clock-gating setup at SS, with the derates and 20 ps of
       uncertainty, is at least 114.9 ps (``u_hold_gate``, from ``u_capture/u_fifo/wr_seen[0]``
       through ``take``), and 254.4, 215.9, 194.1, 216.7 and 557.8 ps at the slot, pair, field,
       word and step gates. Hold at FF is at least 84.8 ps in the functional mode (a pair entry
       gate, from ``wr_sel``) and 80.7 ps in shift mode (the field gate, from ``ap_req``). The tree
       reaches each gate about 60 ps or more before its branch's registers, which costs that much
       setup and adds it to hold. Every enable is a function of register outputs on clocked
       branches, so none changes inside a gate's latch window.
     - none (holds)
     - none needed
     - sign-off ``slack`` (gated-clock checks, functional mode at SS and FF)
   * - Q10
     - What the registers take. ``hold_prev``, ``hold_cur``, ``hold_both`` and ``hold_slot`` now
       load only at a take, the only edge whose values a slot reads, and ``hold_slot`` then holds
       that take's slot, so slot s loads the same word at the same edge as before. A launch at E0
       loads the table bus fields at E0 and the lanes take them at E1 with ``bus_valid`` high
       (P7), and ``op_word`` loads at age 4 only. A start opens the step gate for the load, and
       ``busy`` for each of the 43 steps, the last at position 0 included. After ``drst``,
       ``busy``, ``wr_sel``, ``state`` and the capture schedule are reset, so every new gate stays
       shut until its first take, write, launch or start. Every new gate takes ``scan_en`` at its
       test enable and is open in shift.
     - none (holds)
     - none needed
     - ``+test=capture``, ``+test=filter``, ``+test=fitter``, ``+test=energy``, ``+test=table``,
       ``+test=resets``, own check ``scan_shift``
   * - Q11
     - Skew and insertion with the slower leaf edge. Own check ``clock_tree`` on this layout reads
       a dclk skew of 48.3, 38.7 and 35.0 ps at SS, TT and FF with insertion of 332.6, 246.3 and
       198.6 ps, and for fclk 27.6, 23.4 and 21.1 ps with 317.3, 232.5 and 184.7 ps, against
       60, 380 and 450 ps. The 2:1 paths hold at FF with 13.2 ps (dclk to fclk, pair entry 0 to
       ``rdata[18]``) and 38.5 ps (fclk to dclk), and fclk-to-dclk setup at SS has 44.7 ps. Hold
       cells are 3,218, 3.66% of cell area.
     - none (holds)
     - none needed
     - own checks ``clock_tree`` and ``hold_cells``, sign-off ``slack``
   * - Q12
     - Shift-mode hold with the new gates' registers in their parent chains without lockup
       latches. At FF the worst chain link into such a register has 12.6 ps
       (``g_slot[1].codes[2]`` to ``g_slot[17].codes[6]``, behind two slot gates), with 13.2 ps at
       the pair entries, 14.3 ps at the table bus registers, 15.7 ps at the divider and 13.0 ps at
       the store rows. The level's worst shift hold is 5.6 ps at FF on the west input register
       (``wave_data[107]`` to ``s0_data[107]``), which sign-off may read up to 2.3 ps lower by the
       ECO stage's own note.
     - none (holds)
     - none needed
     - sign-off ``slack`` (shift mode at FF), own check ``scan_shift``
   * - Q13
     - Static drop at full load at lane 0's odd bank. Sign-off reads 11.61 mV on VDD (1.66%) and
       10.93 mV on VSS (1.56%) there, and 2.25% at worst, on VSS at lane 7's even bank. It loads
       each bank with 7.12 mW, the Liberty power of the window plus the 3 mW estimate, more than
       the specification's 3 mW.
     - none (holds)
     - none needed
     - sign-off ``ir`` (2.21% VDD, 2.25% VSS)
   * - Q14
     - Equivalence with the patched RTL. The job names the four clock ports and holds
       ``scan_en`` and ``scan_mode`` at 0, which holds the test enable of every new gate low. The
       new gates are ICG cells in both designs, the two table bus gates LVT in the netlist and RVT
       in the RTL, which the checker reads from the Liberty of all three flavours as for release
       1.5's bank gates (P10). Sizing recovery resizes within a flavour and keeps names, and the
       hold repair after it adds only buffers, so the job needs nothing more if it is taken.
     - none (holds)
     - none needed
     - ``make LEVEL=lp2 equivalence`` in CI (``lp2_equivalence``), sign-off ``equiv`` and ``rtl``

Review of release 1.7's plan
----------------------------

The plan of release 1.7 (parity per table node in 256 x 34 banks, checks at every reader, the
report to hclk, an outline of its own) was reviewed with the requirements, the specification, the
interface specification, the plan and the locked limits, before the RTL was read. The cases were
worked by reading and by arithmetic on the documents' own figures: apply meeting a failing word in
lane 0, reads around edges of ``wave_hold`` and ``CORR_EN``, two lanes failing in one cycle, an event
and a write of 1 in one hclk cycle, injection left set during apply, reads after a dclk reset and
after scan shift, the column 31 word, the fitter's pairing, the checker's timing, the slots'
crossing and the bound, IR, the idle ratio, the die, and each reset alone in the middle of a
report. The specification and the plan were fixed for every row below before the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Die area. The plan's 246 um2 of parity logic gives 6,195 um2 of cells and, with 7,125 um2 of
       macros, a core of 21,143 um2 at 63%, 98.03 um tall at 2.2 : 1, which is 363.08 rows. Rounded
       up to 364 rows the die is 218.38 x 100.44 = 21,934 um2, over the limit of 21,900 um2; at 363
       rows and 2.2 : 1 the start is 63.03%. The plan's bound of 270 um2 is wrong: at 363 rows and
       2.2 : 1 only 240 um2 fit.
     - serious
     - the outline keeps 363 rows (98.01 um) and takes its width from the first synthesis at 63%,
       within 0.5% of 2.2 : 1 up to about 290 um2 of parity logic; the RTL checks bus reads with
       lane 0's checker (T6) and carries row and column, not two addresses
     - first synthesis and floorplan of the derivative, sign-off ``die_area_um2``
   * - T2
     - An event arrives in the hclk cycle of a write of 1 to bit 6. The bit stays set, but the plan
       loads ``PARITYLOC`` only when the bit was clear, so it keeps the location that software has
       just repaired, and the new failure is never named.
     - moderate
     - ``PARITYLOC`` also loads when a write of 1 falls in the cycle of the event, as the interface
       specification states; the plan says so
     - bench run with the write on each hclk cycle around an event's arrival
   * - T3
     - After power-up, a dclk reset or scan shift, the corner registers and the read flags hold
       anything. At the last forced edge of a reset a lane's flag can load 1 with no sample, and
       the lane gate then shuts with it held, so the centre reports it every 16 cycles and
       ``TABLE_PARITY`` comes back after every clear until traffic flows.
     - moderate
     - the lane's flag counts only for a sample that the lane's reset valid flag marks
     - bench run: random start state and scan-like contents, a dclk reset, no traffic,
       ``TABLE_PARITY`` stays clear; the four-state simulation after reset
   * - T4
     - The drop to fclk. A failure held for one dclk cycle at an fclk-coincident edge is missed by
       both fclk edges around it, and the block is not dropped. The plan gives no mechanism for
       "edge n+8 at the latest".
     - moderate
     - the centre holds the drop for two dclk cycles, so one fclk edge sees it; an ordinary 2:1 path,
       closed for hold at FF like the others
     - bench run of a block dropped in ACCUM, sign-off ``slack``
   * - T5
     - A dclk reset in the middle of a report. The count advances to 1 naming slot 1, the reset's
       first edge clears the count and the slots, and hclk has seen count bit 0 before the mask.
       ``PARITYLOC`` then loads a cleared slot (``SOURCE`` 0) with the bit set, or a slot changing at
       its edge.
     - moderate
     - the slots have no reset; their content is qualified by the count, which is reset
     - reset runs of the bench, sign-off ``crossings``
   * - T6
     - The bus read's check in the return stage. Lane 0 is about 100 um from the centre; the wire
       and the bank select take about 300 ps and the 17-input XOR and OR about 150 ps, 400 to 450 ps
       against the stage budget of 425 ps.
     - moderate
     - lane 0's own checker checks the bus word from the corner register (it is free in that
       cycle), and the table bus takes the flag one cycle after the word, which reaches the centre's
       pick at the lanes' stage; the AHB read answers one dclk cycle later
     - sign-off ``slack`` at SS, bench runs of AHB and apply reads of a failing word
   * - T7
     - A small ``CAP_OFFSET`` and the block's last pair. With ``CAP_OFFSET`` = 16 and ``ADC_PICK`` =
       3 a pair takes a code from the input register's word of the same cycle; its failure reaches
       the fitter eight cycles later, when the block may already be in SOLVE, and the block applies a
       pair of a failing sample. The ordering holds only for ``CAP_OFFSET`` of 76 or more.
     - minor
     - a lane failure in SOLVE also drops the block
     - bench run of a dropped block
   * - T8
     - The slots' figures. A slot is written again three advances after the one that names it, not
       four, and at a pacing of 16 dclk cycles two advances are 10.8 ns apart against the 10.5 ns by
       which two synchronizers can differ at 190 MHz, so the order of the count bits rests on 0.3 ns
       less the skew between them.
     - minor
     - the count advances at most once in 20 dclk cycles (13.5 ns), a slot is rewritten at least 60
       cycles on, and the bound is counted for bus reads from the end of the ERROR response and from
       ``BLOCK_DONE``, which keeps 10 hclk cycles at 493 MHz
     - bench runs of the bound, sign-off ``crossings``
   * - T9
     - After apply skips a word that failed in lane 0 alone, lanes 1 to 7 keep the old word, against
       "every replica holds the same updated table"; "a failing word in one lane only is not seen
       by apply" is false for lane 0; a word of column 0 cannot be rebuilt from its neighbours.
     - minor
     - the specification and the interface specification state the exceptions, and the
       integration notes say that a column 0 word is rewritten from software's own copy
     - bench run of apply meeting a word failing in lane 0
   * - T10
     - The plan's reason for dropping the block quotes a second delay line of 8 x 48 bits; leaving
       the pair out would need a late clear of the taken slot's flag and a copy of the slot choice.
     - minor
     - the reason is corrected
     - none needed
   * - T11
     - A word failing in one lane only cannot be planted through the ports, because AHB writes and
       apply write every replica alike.
     - minor
     - the bench plants one-lane failures through the macro model; no lane field is added to
       ``TBLTEST``
     - bench run with a stored bit flipped in each lane

The cases found to hold: the lane-0 word met by apply (skip, status and the bound from
``BLOCK_DONE``); a bus read around the fall of ``wave_hold`` never shares the pick's cycle with a
lane read; words that read no bank are never checked at an edge of ``CORR_EN``; two lanes failing
in one cycle keep the lowest; injection left set during apply (AHB writes are refused then); the
order of a ``TBLTEST`` write and a table write; tables after a dclk reset before any load (every
reader waits for a commit or an access that hclk takes after the reset); the column 31 word (never
read by a lane); the pairing with a ``CAP_OFFSET`` that matches a loop; the checker's timing at SS
(about 150 to 240 ps) and hold on one lane branch; the report path to the centre (about 300 ps);
IR at lane 0's odd bank (about 1.7%, worst point about 2.3%); the idle ratio (about 3.2%); the
window power (about 180.5 mW against 182.0 mW); the oclk reset; an hclk reset with a report or a
table read in flight.

Review of the apply repair
--------------------------

The repair of apply under short periodic holds and of ``BLOCKS`` across a dclk reset (the table
bus launches a refused apply access again in the next dclk cycle, the fitter requests without its
own view of ``wave_hold``, and ``BLOCKS`` takes the dclk-reset mask) was reviewed on the RTL of
releases 1.0 and 1.5 to 1.7 by working cases cycle by cycle and in simulation: apply under hold
patterns with traffic at several phases, ``wave_hold`` changing in the middle of an access, refused
reads against refused writes, AHB table accesses at the start and end of apply, ``drst`` and
``frst`` in every state of the bus, scan shift, the clock gates of releases 1.5 to 1.7, the power
while apply waits under traffic, ``BLOCKS`` and ``BLOCK_DONE`` against the mask over the allowed
hclk range, release 1.7's parity count at a dclk reset, and the timing of the new paths.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - No bench run launches an apply access again or reads ``BLOCKS`` under the mask: with the
       relaunch tied off, or with the mask removed, all twelve runs still pass, and row C3 names
       the ``table`` run for refused apply accesses, which applies no block.
     - moderate
     - the fitter run applies twelve blocks under periodic holds with traffic (10 of 12 at both
       phases against fclk, and ten other patterns), and the energy run reads ``BLOCKS`` across a
       dclk reset; row C3 names the fitter run
     - ``fitter``, ``energy``; both fail on the RTL before the repair
   * - H2
     - In releases 1.5 to 1.7 the lanes' table bus gate opens in every cycle while apply waits
       under traffic with ``wave_hold`` low, because each relaunch keeps ``bus_busy`` high: about
       1.7 mW on release 1.6's layout in that state, against next to nothing before the repair.
       The sign-off window lies in ACCUM and does not see it.
     - moderate
     - the bus registers a repeat flag with each relaunch and the gate's enable leaves out the
       repeated launches, whose fields and valid the lanes already hold
     - the twelve runs of releases 1.5 to 1.7 with the new apply phases
   * - H3
     - The fitter keeps its ``hold`` input, which it no longer reads.
     - minor
     - none: the port is connected in the top level, whose file is frozen with the released
       RTL; synthesis leaves it unconnected
     - none needed
   * - H4
     - The specification still said that apply runs under hold, while it runs in every cycle
       whose word reads no bank, also with ``wave_valid`` low or correction off.
     - minor
     - the specification, the interface specification and the README say so
     - none needed

The cases found to hold: every apply finished under the patterns tried (10 of 12 at two phases,
1 of 2 at both phases, 1 of 7, 1 of 24, 2 of 12) with 512 writes per lane, equal replicas and a
bit-exact table; an access is decided once and a refused write writes nothing; the read word, and
in release 1.7 the parity check and ``PARITYLOC``, come from the launch that was taken; AHB
accesses during apply end with ERROR and one already in flight completes first; resets during the
relaunches leave the replicas equal, and ``frst`` holds back a stale request; scan shift gains no
flop; ``BLOCKS`` is masked with two hclk cycles to spare at the fastest hclk, and ``BLOCK_DONE``
keeps its bound; release 1.7's parity count is masked at a dclk reset; the path from the input
register to ``bus_valid`` keeps more than 160 ps at SS.
