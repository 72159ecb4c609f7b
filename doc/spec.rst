Zeolite-DPD specification
=========================

Zeolite-DPD corrects the incomplete settling of one DAC channel of a four-channel
arbitrary waveform generator. It sits between the channel's waveform sequencer and
the DAC core, takes ``LANES`` 14-bit codes per dclk cycle (eight, 11.84 GS/s at 1.48 GHz), adds
to each code a correction read from a 16 x 32 table indexed by the previous and the
current code, and interpolates the table bilinearly. A block least-squares fitter
learns the table from the observation ADC and writes its update into every table
replica in the cycles in which no sample reads the tables, as while the sequencer holds the
output.

The block is one flat level, ``dpd``, in ASAP7. Its ports, registers and the rules at
each port are given in the interface specification. This document gives the function,
the clocking, the floorplan and the budgets that the implementation follows.

Sizing parameter
----------------

``LANES`` sets the number of lanes and table replicas. The planned value is 8 and the
accepted range is 4 to 8. Eight lanes carry eight samples per cycle. At four lanes the
channel runs at half rate (5.92 GS/s) on 12 macros. Releases 1.0 to 1.3 have eight lanes
and 128-bit sample ports. Release 1.4 is the four-lane derivative, with 64-bit sample
ports and the capture pairing given below for four lanes. Only 4 and 8 define a
pairing.

Table
-----

The table holds 16 x 32 nodes of 16-bit signed values in units of 1/16 code LSB.
Node row ``r`` (0 to 15) stands at previous code ``r x 16384/15`` and node column ``c``
(0 to 31) at current code ``c x 16384/31``, so code 16383 lies just short of row 15 and
column 31 (fractions 1023/1024 and 1022/1024).

Every lane has two banks, each one 256 x 32 single-port macro. The even bank holds rows
0, 2, ... 14 and the odd bank rows 1, 3, ... 15. The word at address ``{r >> 1, c}``
(3 bits, then 5 bits) of the bank of row ``r`` holds node ``(r, c)`` in bits 15:0 and node
``(r, c+1)`` in bits 31:16, so every node is stored twice in its bank and one read of each
bank gives the four corners of a cell. Column 31 words are never read by a lane. The
fitter keeps their upper half unchanged.

All replicas hold the same values at all times, except while an update is being
written (see Fitter) and, in release 1.7, where a word has failed its parity check (see Table
parity).

Lane function
-------------

Each code is offset binary, 0 to 16383. For the sample in lane ``i``, the current code
``cur`` is its own code and the previous code ``prev`` is the code of lane ``i-1`` of the
same word, or for lane 0 the code of lane ``LANES-1`` of the last word that had
``wave_valid`` set (zero after a dclk reset).

Index. With ``p = prev x 15`` (18 bits) and ``q = cur x 31`` (19 bits), the row is
``p[17:14]`` (0 to 14), the row fraction ``fr = p[13:4]``, the column ``q[18:14]`` (0 to 30)
and the column fraction ``fc = q[13:4]``. The fractions are in units of 1/1024.

Interpolation. With the corners ``n00 = node(r, c)``, ``n01 = node(r, c+1)``,
``n10 = node(r+1, c)`` and ``n11 = node(r+1, c+1)``, the exact interpolated value is
``S / 2^20`` node units, where

.. code-block:: text

   S = n00 * 2^20 + fc * (n01 - n00) * 2^10
       + fr * ((n10 - n00) * 2^10 + fc * (n11 - n10 - n01 + n00))

The corrected code is ``sat(floor((cur * 2^24 + S + 2^23) / 2^24), 0, 16383)``. The
correction is therefore rounded once, from full precision to a whole LSB, half up.
This is the same as bilinear interpolation with weights ``(1-fr)(1-fc)``, ``(1-fr)fc``,
``fr(1-fc)`` and ``fr fc``.

A sample is corrected only when its word has ``wave_valid`` set, ``wave_hold`` clear and
the active configuration has correction enabled. Any other sample leaves with its
code unchanged and reads no bank. While ``dac_valid`` is low, ``dac_data`` is zero.

Pipeline and latency
--------------------

The lane is a fixed pipeline with no handshake and no stall. A word that is on the
``wave_*`` ports at dclk rising edge ``n`` is on the ``dac_*`` ports at edge ``n + 11``, in
every state (correcting, bypassed, held, during table access and apply). The latency is
counted from port to port, on the edges at which the sequencer's data is sampled and
the DAC samples the output.

.. list-table:: Pipeline registers
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - n
     - input register, beside the west pins, free dclk
     - port
   * - n+1
     - lane input
     - transport to the lane
   * - n+2
     - index and bank addresses
     - ``x15`` and ``x31``, row, column, fractions, addresses, swap flag, table-port mux
   * - n+3
     - macro input latch
     - address to the macro pins
   * - n+4
     - corners
     - macro read, odd-row swap
   * - n+5
     - differences and multiply operands
     - ``n01-n00``, ``n11-n10-n01+n00``, and the recoded digits of ``fc``
   * - n+6, n+7
     - ``A`` and ``C``
     - ``A = n00 x 2^10 + fc x (n01-n00)`` and ``C = (n10-n00) x 2^10 + fc x (n11-n10-n01+n00)``,
       two stages each
   * - n+8
     - partial sums
     - ``fr x C`` compressed with ``A x 2^10``, the code and the rounding constant
   * - n+9
     - corrected code, clip flag
     - final add, shift, saturation; the flag is set when a corrected code saturated
   * - n+10
     - output register, beside the east pins
     - transport

The computation of ``C`` in parallel with ``A`` removes the stage that would compute
``b - a``, so the port-to-port latency is 11 with eleven registers in series. The first
and last stages carry only transport, because lane ``LANES-1``'s input and lane 0's
output lie about 220 um from their pins at eight lanes (about 165 um at four).

Table port
----------

The banks are single-port. A table access (an AHB table word, or a read or write of
the fitter's apply engine) is issued from the centre on the table bus and reaches every
lane's input register together with a word. It is decided once, at the lane's address
stage: it takes place if the word in that stage reads no bank, and is refused
otherwise. Because every sample of a word reads or none does, the decision is the same
in every lane, and the issuer knows it in the cycle of issue. A write goes to the same
bank and address of every lane in the same cycle. A read returns lane 0's word five
dclk cycles after issue.

Capture
-------

The observation ADC delivers four 14-bit samples per oclk cycle. oclk is derived from
the same reference as dclk and is exactly 2/5 of its frequency, but its phase is
unknown, so it is timed as asynchronous. The ADC word passes an input register on a
short free oclk branch beside the south pins, then an asynchronous FIFO of 8 entries
with Gray-coded pointers, written on oclk and read on dclk.

Alignment. When capture is enabled, the read side flushes the FIFO (its read pointer
takes the synchronized write pointer) and waits until the FIFO holds 4 words as seen
through the pointer synchronizer. From then on it reads word ``j`` (counting from 0 at
the first read) at dclk cycle ``R + floor(5j/2)``, where ``R`` is the cycle of the first
read: two words in every five cycles, exactly the write rate. This start is an
alignment. The FIFO and the read schedule then keep running for as long as capture is
enabled, through solve, apply and clear, so that the mapping from ADC words to emitted
samples stays fixed.

Realignment. At each scheduled read the read side checks the FIFO level as seen
through the synchronizer. If it is below 2 or above 6 (a lost or drifting oclk, an oclk
reset), capture flushes, aligns again, and sets the sticky flag ``CAP_REALIGNED``.

Pairing. Emitted samples are counted at the input register: the sample in lane ``i``
of the word held there in dclk cycle ``w`` has index ``LANES * w + i``. ADC word ``j`` read
in cycle ``w_j = R + floor(5j/2)`` has its sample ``adc_pick`` paired with the code pair
(``prev``, ``cur``) of emitted sample

.. code-block:: text

   eight lanes:  s_j = 8 * w_j + 4 * (j mod 2) + 5 * adc_pick - cap_offset
   four lanes:   s_j = 4 * w_j + 2 * (j mod 2) + floor(5 * adc_pick / 2) - cap_offset

``cap_offset`` absorbs the loop delay from the input register through the lane, the
DAC, the ADC and the FIFO. Its range is 48 dclk cycles of samples less one: 16 to 383
samples at eight lanes and 8 to 191 at four. Smaller values act as the lower end and
larger ones as the upper end. Each ADC word covers 2.5 dclk cycles, which is 20 emitted
samples at eight lanes and 10 at four, so ``s_j`` steps by that much and the word and
lane of the paired sample alternate between two delays. The paired code pair comes
from a delay line of selected samples, up to 48 cycles deep.

At four lanes one ADC sample spans 2.5 emitted samples, so picks 0 and 2 fall on
emitted samples 0 and 5 of the word and picks 1 and 3 fall halfway between samples 2
and 3, and 7 and 8. Such a pick is paired with the earlier of the two (2 or 7). Its
conversion therefore lies half a sample period later within its paired sample than
that of an even pick. Where the loop's phase carries that conversion into the next
sample, the snapshot pairs it with the sample before the one it converted, and the
right ``cap_offset`` for that pick is one less than for an even pick. Calibrate
``cap_offset`` with the pick that is in use.

Calibration. Because the read start is decided through a synchronizer, the mapping
can change by up to one dclk cycle (``LANES`` samples) from one alignment to the next. Every alignment
therefore sets ``CAP_STALE``, and while it is set no pair is used. Software measures
the loop delay with the pair snapshot register, writes ``cap_offset`` and commits,
which clears ``CAP_STALE``. A snapshot holds the ADC sample and the paired current code
of one pair, so with a code sequence that identifies each sample, software finds the
offset to one sample.

Because only one sample of each ADC word is ever paired, the FIFO holds the picked
sample and the word's valid bit, not the whole word. ``adc_pick`` therefore acts on
the write side, and any change of it, like a change of ``cap_offset``, restarts the
refill described below.

Pair filter. Each emitted sample carries a ``corrected`` flag: its word was valid,
not held, correction was enabled and the tables were not mid-update. A pair is used
only when the sample and its previous sample (the sample whose code is prev, so for lane 0
lane ``LANES-1`` of the last word with ``wave_valid`` set) were both corrected, the ADC word had
``adc_valid`` set, and ``CAP_STALE`` is clear. After every alignment, and after
a commit that changes ``cap_offset`` or ``adc_pick``, no pair is used and no snapshot
is taken until the delay line has refilled with samples chosen under the new
settings (11 frames of five dclk cycles), so pairs from before it are never used. A pair
formed in the dclk cycle in which the committed values take effect is still formed and
judged under the old settings, and may be used. After ``wave_hold`` falls, pairs are
used only once both codes were emitted after the fall. Pairs pass to the fitter's
fclk domain through a two-entry buffer, because the schedule's reads fall on both
dclk phases.

Fitter
------

The fitter runs on fclk (740 MHz, dclk divided by two). It has four accumulator
macros, each 128 x 64 two-port, one for each (row parity, column parity). Node
``(r, c)`` lives in macro ``2 x (r mod 2) + (c mod 2)`` at address ``{r >> 1, c >> 1}``
(3 bits, then 4 bits).

States. The fitter idles while ``fit_en`` is clear. When ``fit_en`` is set it clears
every accumulator word, accumulates a block, solves, applies, and then clears and
accumulates again for as long as ``fit_en`` stays set. Clearing every word before each
block also clears what a reset, an abandoned block or power-up left in the macros.

.. list-table:: Fitter states
   :header-rows: 1

   * - State
     - Work
     - Leaves when
   * - IDLE
     - nothing; pairs are dropped
     - ``fit_en`` set: CLEAR
   * - CLEAR
     - writes zero to all 128 words of each accumulator
     - done: ACCUM; ``fit_en`` clear: IDLE
   * - ACCUM
     - accumulates used pairs
     - ``2^(8+B)`` used pairs: SOLVE; ``fit_en`` clear: IDLE
   * - SOLVE
     - replaces each word with its node's step
     - done: APPLY; ``fit_en`` clear: IDLE
   * - APPLY
     - adds the steps to every table word, in cycles whose word reads no bank
     - done: CLEAR if ``fit_en`` is set, else IDLE

``B`` is ``BLOCK_LOG`` of the active configuration, limited to 8 (blocks of 2^8 to 2^16
pairs). A block that has started to apply always finishes, so the replicas stay
consistent.

Accumulate. For each used pair, with ``row``, ``fr``, ``col`` and ``fc`` from ``prev`` and
``cur`` as in the lane:

.. code-block:: text

   w11 = fr * fc                       (20 bits)
   w10 = fr * 1024 - w11
   w01 = fc * 1024 - w11
   w00 = 2^20 - fr * 1024 - fc * 1024 + w11
   w   = min(511, wfull >> 11)         for each corner
   e   = clip(adc - cur, -8191, 8191)
   E  += w * e                         (39-bit signed, per corner node)
   W  += (w * w) >> 9                  (25-bit unsigned, per corner node)

The corner nodes are ``(row, col)``, ``(row, col+1)``, ``(row+1, col)`` and
``(row+1, col+1)``. They have four distinct parities, so each accumulator macro gets
exactly one read-modify-write per pair. A word holds ``E`` in bits 38:0 and ``W`` in bits
63:39. A block of 2^16 pairs at full weight and full-scale error on one node cannot
overflow either field. Pairs on the same node in consecutive cycles are forwarded
around the macro's read-to-write gap, so the result equals a sequential sum.

Solve. For each node, with ``mu`` the active ``MU``, ``F`` the active ``ENERGY_FLOOR`` and
``M`` the active ``STEP_MAX``:

.. code-block:: text

   if W == 0 or W < F:   step = 0
   else:                 q    = trunc(16 * E / W)          (rounded toward zero)
                         step = clamp((-q) >>> (mu + 2), -M, M)

``>>>`` is an arithmetic shift, which rounds toward minus infinity. The fixed shift of
2 accounts for the four nodes that share each sample: a sample at the centre of a cell
weighs every corner by 1/4, so a full step on each node would correct four times the
error. The step replaces the node's accumulator word (bits 15:0, sign-extended).
One divider serves every node, so solve takes 46 fclk cycles for each divided
node and 2 for each node below the floor, plus 4: at most 23,556 fclk cycles
(32 us).

Apply. Apply uses the dclk cycles whose word reads no bank, which every held word does. For
each bank word ``(r, c)``, the even bank's words
first and each bank in order of address, it reads the old word from lane 0's bank and writes

.. code-block:: text

   lo = sat16(old[15:0]  + step(r, c))
   hi = sat16(old[31:16] + step(r, c+1))     (c < 31; for c = 31, hi = old[31:16])

to the same bank and address of every lane. A refused read or write is launched again in
the next dclk cycle, so it takes the first word that reads no bank, whatever the pattern of
holds. While the words read the banks the engine waits, and the status shows the tables as
mid-update.
``sat16`` saturates to -32768 .. 32767.

Configuration and status
------------------------

Software writes shadow registers on hclk and then writes ``COMMIT``, which copies them
into the active registers of the dclk and fclk domains by a request and acknowledge
handshake. The shadow values are sent from holding registers that have no reset and
load only while both sides of the handshake are idle, so a reset of hclk during a
commit cannot change the data that dclk and fclk capture. The commit receivers and
the active registers stay on free clock branches, so a commit completes while the
datapath and the fitter are gated.

Status returns to hclk through synchronizers (levels), toggle synchronizers (sticky
events) and a Gray-coded counter (applied blocks). The register map and the rules
for requests that meet on one resource are in the interface specification.

From release 1.1 a sticky event, ``CODE_CLIPPED``, tells software that a lane
saturated a corrected code. The ``LANES`` lane flags are ORed on a free dclk branch into a
toggle that flips at most once in 16 dclk cycles, so that hclk sees every change
however often the lanes clip. The plan and review of this change are in "ECO 1:
clipped-code event".

From release 1.3 two more sticky events, ``CLIP_HIGH`` and ``CLIP_LOW``, tell software in
which direction the lanes clipped. A clipped code leaves the lane as 16383 or 0, so each
lane's flag is split by the top bit of its corrected code. Each direction has its own
pending flag and toggle, which flip only when the clipped-code toggle does, and its own
synchronizer into hclk. The change is made in metal from the spare cells of release 1.2,
and its plan and review are in "ECO 2: direction of clipped codes".

Resets
------

There are three reset inputs, all active low and asynchronous at the pins: ``drst_n``
resets the dclk and fclk domains, ``orst_n`` the oclk domain and ``hresetn`` the hclk
domain. Each is synchronized to its clocks, asserted at once and released through two
flip-flops. Functional flip-flops have synchronous resets, because the kit's scan
flip-flop has no asynchronous reset.

Every clock gate is forced open while its domain is in reset, so that the reset reaches
every register behind it. A synchronizer output rises at any point of the clock cycle,
and an enable that changes while the gate's latch closes can send a runt pulse down the
branch. Each gate is therefore forced by a copy of its reset registered on a free
branch, so that its enable changes only just after a clock edge. The copy is a single
flip-flop, because only the assertion is asynchronous and the clock-gating path leaves
it most of a cycle to settle. It lags the reset by one edge on both sides, so a gate is
forced one edge after its reset rises and stays forced for one edge after the reset
falls. The logic behind a gate must accept that extra edge, and for this reason the
shadow registers decode their own write. The FIFO write side takes one entry with its
valid bit clear at that edge, which the alignment after an oclk reset absorbs.

From release 1.5 the rule holds for the root gates, the table bus gate and the gate of the
delay store's first row, whose registers are reset or are written in reset. The gates of the
table and accumulator macros and of store rows 1 to 4 are not forced. The macros have no
reset, and the store's rows hold data only: a row still unwritten after reset is read at the
first four lane edges after exit, and stage 7 masks its read flag with the valid bit of stage 6,
which is reset, so no correction and no clip event comes from it.

The divider gate that makes fclk takes the same copy of ``drst``. It shuts one dclk
edge after ``drst`` rises and opens on the first dclk edge after the copy falls, and the
fclk domain leaves reset two fclk edges after that restart. The fitter gate is forced
by a copy of ``frst`` registered on dclk rather than fclk, because fclk stands still
during the reset and a copy on fclk would force the gate one fclk edge late. Every fclk
edge is a dclk edge, so this copy changes only just after an fclk edge or while fclk
is low.

The minimum lengths and the sequence at the ports, edge by edge, are given with the
other reset rules in the interface specification.

Clocks, gating and scan
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Root
     - Gated branches
     - Free branches
   * - dclk, 1.48 GHz
     - east pin, trunk to the die centre, scan mux with sclk
     - lanes, banks and output register (a valid word in flight or a table access pending);
       capture read side (capture enabled)
     - input register, gate enables, divider, reset synchronizers and their copies,
       commit receivers, active configuration, table bus, status synchronizers
   * - fclk, 740 MHz
     - divide-by-2 of the muxed dclk at the centre (a clock gate that passes every other
       dclk pulse, so fclk is high for half a dclk period), scan mux with sclk after it
     - fitter and accumulators (fitter enabled or busy)
     - pair buffer read side, commit receivers, active configuration
   * - oclk, 592 MHz
     - south pin, scan mux with sclk
     - FIFO write side (capture enabled, synchronized to oclk)
     - ADC input register, beside the pins
   * - hclk, 400 MHz
     - north pin, scan mux with sclk
     - shadow register bank (a write pending)
     - AHB slave, handshakes, status

dclk and fclk are timed together in both directions. Every path between them is a
single-cycle path of the slower clock (2:1), and the gated branches, the divider and
the macro clock pins arrive apart, so the clock tree balances the macro clock pins on
the register tree and every 2:1 path is closed for hold at the fast corner with its
skew in view. oclk and hclk are asynchronous to dclk and to each other.

The divider is a clock gate rather than a toggle flop, so that every fclk edge is a
dclk edge through the same kind of cell as the other gated branches. Behind a toggle
flop, zero-delay netlist simulation let fclk registers take the values that dclk
registers had just loaded, and the netlist then disagreed with the RTL on every 2:1
path.

In scan shift (mode ``shift``), ``scan_mode`` selects sclk at every root, ``scan_en``
holds every branch clock gate open, and the reset synchronizer outputs are held inactive.

The root muxes are AND-OR cells and are not glitch-free. A change of ``scan_mode`` while
either input of a mux is high cuts the pulse on that input short or adds a pulse, so
``scan_mode`` must change only while both inputs of every root mux are low. To enter
shift mode, stop dclk, oclk and hclk low (fclk then stays low), hold sclk low, raise
``scan_mode`` and ``scan_en``, and then start sclk. To leave it, stop sclk low, lower
``scan_en`` and ``scan_mode``, and then start the functional clocks. A clock must never be
stopped high.

Sixteen chains of at most about 1,000 flops each are ordered by clock tree, with a
lockup latch wherever a chain passes from one tree to another. No chain ends on a
synchronizer's first stage. ``scan_out`` is tied low in the RTL and rewired when the
chains are stitched.

Floorplan
---------

The outline is a rectangle of 2.2:1 with the long side east-west, sized at 63% starting
utilization from the synthesized cells (about 5,960 um2) and the macros (6,742 um2). That
gives a core of 210.87 x 95.85 um and, with the 1.08 um margin, a die of 213.03 x
98.01 um (20,879 um2). The waveform enters on the west edge and leaves on the east edge,
so the lanes lie side by side from west to east, and every bus runs east-west through
the band between the macro rows.

- Table banks stand in two rows along the north and south core edges, even banks
  north and odd banks south. Lanes 0 to 3 take the west part and lanes 4 to 7 the east
  part, each lane a column 20.18 um wide with its two banks vertically aligned.
  Macro pins (horizontal M4 on one edge) face the lane's own logic. Every macro stands
  a whole number of sites and of M3 and M5 tracks (a 0.432 um grid) from the core edge,
  so that all of them meet the vertical tracks alike at their pins.
- Each macro has its pins on one vertical edge, so only that edge gets a wide halo
  (2 um, cut from the rows) and a 1.5 um strip beyond it that global placement leaves
  to the hold buffers of the macro inputs. The other three edges keep one row (0.27 um).
  Two 42 um bank rows then leave a band of 95.85 - 2 x 42 - 2 x 0.27 = 11.31 um.
- A central column of 49.44 um between lanes 3 and 4 holds the four accumulator macros
  as two back-to-back pairs on the south edge, the fitter and capture above them near
  the ADC pins, the AHB block near the north pins, and the clock roots. The pairs face
  three pin channels. The middle channel serves two macros and is 8 um wide, the outer
  ones 4 um, so the column is 4 x 8.36 + 16 um.
- The band carries both 128-bit sample buses and the table bus. During global placement
  its cells are held to 60% density, below the rest of the core, so that M2 and M4 keep
  tracks for the buses.
- The west and east pins (131 each) stand on M6 over a 26 um window centred on the band.
  At the pin placer's spacing of two M6 tracks (0.128 um) they need 16.8 um, more than
  the band, and the macros block only M1 to M4, so the window reaches over the first
  7 um of each bank row.
- The output register sits far enough inside the east edge that its wire meets the
  DAC's 40 ps hold at the fast corner without a chain of delay cells.
- Power: M1 rails, M5 and M6 straps over cells and macros, M7 straps, and an M8/M9
  mesh with block pins on M9. Signals stay on M1 to M7.

Global routing holds back a quarter of the tracks on M2 to M4, which carry the pin
access and most vias, and a tenth on M5 to M7.

Two macro rows need a core at least 2 x 42 + 2 x 0.27 + 8 um (the least band) = 92.5 um
tall. At 8 lanes the 63% outline is taller than that. At 6 and 7 lanes the core is raised
to that height and starts below 63%. Below 6 lanes, one row of back-to-back bank pairs
along the north edge is used. The plan "Release 1.4: the four-lane derivative" (section
"Floorplan") derives that floorplan at four lanes, with its outline, columns and pins.

Budgets
-------

dclk stage. The period is 675.7 ps. Setup uncertainty (20 ps), up to 60 ps of skew
between branches, 5% OCV on the clock paths (about 2 x 0.05 x 380 ps = 38 ps), and the
scan flop's clock-to-output and setup (about 90 ps) leave about 425 ps of logic and
wire in a dclk stage. The macro read (218 ps in its typical view, 240 ps with the 10%
derate) therefore gets a stage of its own, every multiply gets two, and the cross-die
transport gets the first and last stages alone.

Hold. About 1,250 macro input pins need 50 ps of hold each at eight lanes (912 at four). The macro clock pins hang
on the register tree, so this is met by clock balance with few buffers. Hold-fixing
cells stay under 7% of standard-cell area.

Idle power. Armed (correction enabled), with no valid samples and the fitter and
capture off, only the input register, the clock roots, the gate enables and hclk
toggle. Idle power is at most 15% of full-load standard-cell power.

Threshold voltage. At most 25% of instances are SLVT. Synthesis maps with RVT and LVT,
and SLVT is used only where a path needs it.

IR drop. Static drop at most 3% per rail, with 3 mW per table macro and 1.5 mW per
accumulator macro. The macros' Liberty gives about 4 mW each at full rate, so the grid
keeps margin over these estimates.

1.6 GHz grade
-------------

Release 1.2 is the same block at a faster grade: dclk at 1.6 GHz (625.0 ps), so eight
samples per cycle give 12.8 GS/s per channel. Its function, registers, pipeline and
latency (11 cycles, fixed) are those of release 1.1, and its outline and pins are those
of release 1.0.

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
   * - dclk
     - 1.6 GHz
     - 625.0 ps
   * - fclk
     - 800 MHz (dclk / 2)
     - 1250.0 ps
   * - oclk
     - 640 MHz (2/5 of dclk)
     - 1562.5 ps
   * - hclk
     - 400 MHz
     - 2500 ps
   * - sclk
     - 100 MHz
     - 10 ns

oclk stays at exactly 2/5 of dclk, because capture reads the FIFO on a fixed schedule of
two words in five dclk cycles. The interface delays keep their picosecond values.

dclk stage. The terms of the budget above (20 ps of uncertainty, 60 ps of skew, 38 ps of
clock OCV and 90 ps for the scan flop) leave 417 ps, and divided by 1.10 as above that
is about 379 ps of logic and wire in a stage. The macro read of 240 ps keeps a stage of
its own, and every other rule of the pipeline stands. A flop that drives a multiplier's
recoding takes about 160 ps rather than 90, which the real skew between related flops,
far below 60 ps, pays for.

Capture range. ``cap_offset`` covers up to 383 samples of loop delay from the input
register, which is 29.9 ns at 12.8 GS/s (32.4 ns at 11.84 GS/s). About 200 samples of it
are the block's own, so the delay outside the block must fit in about 14.3 ns at
1.6 GHz (15.5 ns at 1.48 GHz).

Clipped-code pacing. The toggle's hold-off of 16 dclk cycles lasts 10.0 ns, so hclk must
run at 205 MHz or more for the synchronizer to see every change, and at 533 MHz or less
for the bound of 10 hclk cycles. The direction toggles of release 1.3 share the hold-off
and the same range.

Solve. A solve takes at most 23,556 fclk cycles, 29.4 us at 800 MHz.

Power. Dynamic power scales with the clock, so the grade's full-load power is about
1.6 / 1.48 times release 1.1's. The IR-drop analysis takes 3.25 mW per table macro and
1.65 mW per accumulator macro, the estimates above scaled to 1.6 GHz.

Low-power implementation
------------------------

Release 1.5 is release 1.1's function at 1.48 GHz on release 1.0's outline and pins, with
clocks that run only where they do work. Nothing changes at the ports or registers, and the
latency stays 11 cycles and fixed. The plan "Release 1.5: the 1.48 GHz part at lower power"
gives the measures and their gains.

.. list-table:: Gates added in release 1.5
   :header-rows: 1

   * - Gate
     - Branch
     - Enable
   * - one per table bank, beside the macro
     - the bank's clock pin, from the lane branch
     - the bank's registered chip enable
   * - two per accumulator, beside the macro
     - the read and write clock pins, from the fitter branch
     - the port's read or write enable
   * - table bus gate, at the root
     - the lanes' table bus input and write data registers
     - an operation in flight, or the reset copy
   * - five row gates, at the root
     - one row of the sample delay store in every lane
     - the lane gate's enable and the store's row pointer

Stages 2 to 6 of the code, markers and read flag are a store of five rows in every lane. Each
lane edge writes the row under a one-hot pointer, which advances on every lane edge, and stage
7 takes that row's old content at the same edge, so a sample reaches stage 7 six lane edges
after stage 1 as before. The pointer returns to a single row within five lane edges from any
value that scan shift leaves.

Every new gate is open while ``scan_en`` is high. The table bus registers and each store row
are clock branches of their own for the scan chains, with lockup latches at each change of
branch.

Release 1.6 is release 1.5 implemented again for lower power under sustained traffic, again on
release 1.0's outline and pins, with nothing changed at the ports or registers and the latency
fixed at 11 cycles. The plan "Release 1.6: the 1.48 GHz part at lower power under full load"
gives the measures and their gains. Its goal is the total power at TT over the workload run's
window of sustained traffic.

.. list-table:: Gates added in release 1.6
   :header-rows: 1

   * - Gate
     - Branch
     - Enable
   * - one per capture code slot (20)
     - the slot's 28 code bits and pair flag, inside the capture branch
     - the slot's write
   * - one for the sample that the slots take
     - ``hold_prev``, ``hold_cur``, ``hold_both`` and ``hold_slot``, inside the capture branch
     - ``take``
   * - one per pair buffer entry (2)
     - the entry, inside the capture branch
     - the entry's write
   * - two in the table bus
     - the bus fields, and the read word, inside the free dclk branch
     - a launch, and the cycle that returns the read word
   * - one in the step divider
     - the divider's data registers, inside the fitter branch
     - a start or a step

Each row of the delay store also holds the sample's row fraction, written with the code at the
store's edge from the index logic, and stage 6 takes it four lane edges later from the row that
follows the pointer. None of the registers behind the new gates has a reset, and each is clocked
exactly where its own enable loaded it before, in reset too, so no new gate is forced open in
reset. Every new gate is open while ``scan_en`` is high,
and its registers join the scan chains of the branch that clocks the gate.

Table parity
------------

Release 1.7 is release 1.6 with parity on the table banks. Each bank is one 256 x 34 macro, and
every word carries an even-parity bit beside each of its two nodes:

.. list-table:: Bank word in release 1.7
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - node ``(r, c)``
   * - 31:16
     - node ``(r, c+1)``
   * - 32
     - parity of bits 15:0, so that bits 15:0 and 32 hold an even number of ones
   * - 33
     - parity of bits 31:16, so that bits 31:16 and 33 hold an even number of ones

A node fails its check when its 16 bits and its parity bit hold an odd number of ones, and a
word fails when either node fails. Function, ports, latency (11 cycles, fixed), throughput
and the gates of release 1.6 stay as they are, and the accumulators stay 128 x 64.

Generation. Every bank write carries the parity of its two nodes. An AHB table write takes its
parity on hclk when the request is formed, inverted in both bits while ``PARITY_INVERT`` is
set (interface specification, "Table parity"). Apply's writes take their parity on fclk from
the new word and are never inverted. The table bus carries 34 bits to every lane.

Checking. Every read of a bank is checked node by node:

- A lane checks both words of a sample that reads the banks (``wave_valid`` set,
  ``wave_hold`` clear and correction enabled). The words are checked from the corner
  register (edge n+4), and the result is registered at edge n+5 with the failing bank and
  word address. The flag rides with the sample to the final add (edge n+9), where a failing
  sample takes its code unchanged, as a sample with correction disabled does. It leaves at
  edge n+11 like every other sample, never sets ``CODE_CLIPPED`` and never clips.
- A bank read of the table bus (an AHB table read, or apply's read of lane 0's old word) is
  checked by lane 0's own checker, from the same corner register, which is free in that cycle
  because the bus reads only when no sample reads. Only the bank that the read names is
  checked. The table bus takes the result one dclk cycle after the read word, so a bus read
  answers one dclk cycle later than in release 1.6.

A sample that reads no bank, and the bank that a bus read does not name, are never checked,
whatever the macro outputs hold.

Policy at each reader:

.. list-table::
   :header-rows: 1

   * - Reader
     - On a failing word
   * - lane
     - the sample leaves with its code unchanged; the fitter drops its block (below)
   * - AHB table read
     - the read ends with ERROR and returns no data
   * - apply's read of the old word
     - the word is skipped: no lane is written, and apply goes on with the next word

An AHB read of a failing word ends with ERROR because a read that ends with OKAY must never
return a word that failed, so a read-back that compares the tables with software's copy cannot
take a corrupted word for a good one. The location register tells which word failed.

Apply skips a failing word in every lane, because it would otherwise compute both nodes from a
corrupted value and write it into every replica. Every replica therefore keeps its old content
of that word, and the word keeps failing until it is written again. The other copies of its two
nodes (the high half of word ``c-1`` and the low half of word ``c+1``) are updated as usual, so
software can rebuild the word from them (integration notes, "Release 1.7"), except a word of
column 0, whose low node has no other copy. A failing word in one lane other than lane 0 is not
seen by apply, which reads lane 0 alone: apply writes its new word over every replica, which
repairs the lane that failed. A failing word in lane 0 alone is skipped, so the other replicas
keep the word from before the block, and the replicas then differ in that word until it is
written again.

Fitter. A sample's check is known at edge n+5, before its code reaches the output, but the
delay line has written the word's corrected flag at the input. The fitter therefore drops the
whole block: when a lane read fails while the fitter is in CLEAR, ACCUM or SOLVE, the block is
abandoned and the fitter starts CLEAR again. The failure is held on dclk for two cycles, so that
an fclk edge sees it, and reaches the fitter by edge n+8. A pair can be taken as soon as a few
cycles after its code entered, when ``CAP_OFFSET`` is small, so the block's last pair may be
taken before its failure arrives; the fitter is then in SOLVE, which lasts thousands of cycles
and drops the block as well. CLEAR lasts 128 fclk cycles (256 dclk cycles), longer than the 48
cycles of the delay line and the few cycles of the pair buffer, so no pair of a sample read
before the restart is accumulated either. A dropped block sets no ``BLOCK_DONE`` and is not
counted in ``BLOCKS``. A bus read that fails does not drop the block.

Status. The dclk side reports every failing read to hclk, which sets ``EVENTS`` bit 6,
``TABLE_PARITY``, and loads the read-only register ``PARITYLOC`` with the failing read's source,
lane, bank and word address. A lane's flag counts only for a sample that the lane's reset valid
flag marks, so registers that a reset or scan shift left set report nothing. Failures are
collected on a free dclk branch into a two-bit Gray count that advances at most once in 20 dclk
cycles, with the first failure since the last advance held in the one of four location slots
that the next count value names. hclk sees each advance through one synchronizer per bit and
takes the slot that the new count names. A slot is written again only three advances later, at
least 60 dclk cycles (40.5 ns) on, and hclk takes it within four hclk cycles of the advance (21
ns at 190 MHz). Two advances are at least 20 dclk cycles (13.5 ns) apart, more than the two
hclk cycles (10.5 ns at 190 MHz) by which two synchronizers can differ, so hclk sees the count
bits change in order. The slots have no reset, since the count, which is reset, says which of
them holds a report. Failures in the same dclk cycle are kept in order of lane, lane 0 first and
the even bank before the odd one. A bus read never fails in the same cycle as a lane read,
because the bus reads only in cycles in which no sample reads. The bit follows every rule of
``CODE_CLIPPED``, and the interface specification gives the bound.

The lanes' checkers are registered behind the lane gate, so they stay still while no valid
sample passes, and the Gray count, its pacing and the slots change only at a failure.
