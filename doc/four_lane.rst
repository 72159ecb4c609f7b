Release 1.4: the four-lane derivative
=====================================

Release 1.4 is the block with ``LANES`` = 4, for a generator that runs each channel at
half rate. It carries the function of release 1.3 (the released RTL with the
clipped-code event and its direction), runs dclk at 1.48 GHz, and passes four samples
per cycle, 5.92 GS/s, with no stall and the same fixed latency of 11 cycles. It has four
lanes, four table replicas in 8 table macros, the four accumulator macros, and an
outline of its own. It is implemented from synthesis to GDS, and every target of the
specification applies to it unchanged, the throughput goal of four samples per cycle
and its own die-area goal of 12,900 um2 aside.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.3
     - Release 1.4
     - Reason
   * - lanes, table replicas
     - 8, 16 table macros
     - 4, 8 table macros
     - half rate
   * - ``wave_data``, ``dac_data``
     - 128 bits
     - 64 bits (16 x ``LANES``)
     - a half-rate DAC core takes four samples a cycle, and 128 idle pins would cost edge
       and integration
   * - ID register, ``LANES`` field
     - 8
     - 4
     - tells the two parts apart in software
   * - capture pairing
     - 20 emitted samples per ADC word
     - 10 emitted samples per ADC word
     - defined below
   * - ``cap_offset`` range
     - 16 to 383 samples
     - 8 to 191 samples
     - the same 48 dclk cycles of loop delay
   * - outline
     - 213.03 x 98.01 um
     - 166.70 x 76.95 um
     - 63% of the derivative's own synthesis
   * - bank arrangement
     - two rows with a band between them
     - one row of back-to-back pairs along the north edge
     - a core 75 um tall cannot hold two 42 um rows

Every other port and every port name, the resets, the clocks and their structure, the
pipeline and the interface delays are those of the 1.48 GHz part. The register map is
release 1.3's, with ``CLIP_HIGH`` and ``CLIP_LOW``, and the hclk range for the bound of the
three clip bits (190 to 493 MHz) and the ``drst_n`` length (43 ns) are the 1.48 GHz
figures of the interface specification.

The RTL and bench changes stand as patches applied after those of ECO 1 and ECO 2
(``lane4/rtl.patch`` and ``lane4/bench.patch``), so releases 1.0 to 1.3 build as before.
The patched ``dpd`` has ``LANES`` = 4 as its default.

Capture at four lanes
---------------------

oclk stays at exactly 2/5 of dclk, and the FIFO, its alignment, the read schedule of two
words in five dclk cycles and the refill of 11 frames are unchanged. What changes is how
many emitted samples an ADC word spans. At four samples per dclk cycle one ADC sample
spans 2.5 emitted samples and one ADC word 10. The specification's Capture section gives
the pairing:

.. code-block:: text

   s_j = 4 * w_j + 2 * (j mod 2) + floor(5 * adc_pick / 2) - cap_offset

.. list-table:: Where each pick falls within its word
   :header-rows: 1

   * - ``adc_pick``
     - position in the word (emitted samples)
     - paired with
   * - 0
     - 0
     - sample 0
   * - 1
     - 2.5
     - sample 2, the earlier of the two it falls between
   * - 2
     - 5
     - sample 5
   * - 3
     - 7.5
     - sample 7, the earlier of the two it falls between

An odd pick converts half a sample period later within its paired sample than an even
pick. When the loop's phase carries that conversion past the end of the sample, the
snapshot pairs the conversion with the sample before it, and the right ``cap_offset`` is
one less than the even picks need. Calibrate with the pick in use.

The read side takes the paired sample from the input register ``span + 1`` samples before
the read, with ``span = cap_offset - floor(5 * adc_pick / 2) - 1``. Writing
``span = 4 * d + l`` (``l`` = ``span[1:0]``), the even read of cycle ``w`` takes lane ``3 - l``
of cycle ``w - d - 1``, and the odd read takes lane ``(3 - l) xor 2`` of cycle
``w - d - span[1]``. For example, ``cap_offset`` = 8 and pick 3 give ``span`` = 0, so
the even read of cycle ``w`` pairs with lane 3 of cycle ``w - 1`` (sample ``4w - 1``) and the
odd read with lane 1 of cycle ``w`` (sample ``4w + 1``). ``cap_offset`` = 191 and pick 0 give
``span`` = 190, ``d`` = 47 and ``l`` = 2, so the even read pairs with lane 1 of cycle
``w - 48`` and the odd read with lane 3 of cycle ``w - 48``. The deepest take is 48 cycles
behind its read, as at eight lanes, so the 20 slots of the delay line suffice.

The lower end of the range is 8 because pick 3 lies 7 samples into its word and the take
must come at least one sample before the read. The upper end is 191 because the delay
line holds 48 cycles, which is 192 samples at four lanes. Values outside the range act
as its ends. ``CAP_OFFSET`` resets to 16, which lies inside the range in both parts.

The loop delay that ``cap_offset`` covers is the same 32.4 ns. The block's own share (the
11-cycle pipeline, the FIFO and its alignment) is about 25 dclk cycles, about 100
samples at four lanes, so the delay outside the block must fit in about 15.5 ns, as at
eight lanes. An alignment can move the mapping by up to one dclk cycle, which is four
samples here.

Floorplan
---------

The derivative's synthesis gives 24,970 cells (5,457 registers) in 3,776 um2, and the
twelve macros take 3,933 um2 (eight 8.36 x 42 um table macros and four 8.36 x 33.6 um
accumulators).

.. list-table:: Sizes derived from the first synthesis
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core area at 63%
     - (3,776 + 3,933) / 0.63
     - 12,237 um2
   * - core height
     - sqrt(12,237 / 2.2), rounded up to whole rows
     - 74.79 um
   * - core width
     - 2.2 x height, on the site grid
     - 164.54 um
   * - die, with the 1.08 um margin
     - 166.70 x 76.95 um
     - 12,828 um2 (goal 12,900)
   * - starting utilization
     - 7,709 / (164.54 x 74.79)
     - 62.6%
   * - cell area that the outline holds at 63%
     - 2.2 x 74.79\ :sup:`2` x 0.63 - 3,933
     - 3,820 um2
   * - centre column
     - core width x (shared cells 1,604 + accumulators 1,124) / 7,709, at least
       4 x 8.36 + 16
     - 58.23 um
   * - lane column
     - (164.54 - 58.23) / 4
     - 26.58 um
   * - strip below the bank row
     - 74.79 - 42 - 0.27
     - 32.52 um

The outline is frozen at these sizes with the RTL (``core_size`` in ``lane4/settings.tcl``),
because the die-area goal leaves little room: 44 um2 more cells would add a row and
take the die to 12,918 um2. A later change of the cells moves the utilization, not the
outline.

Two 42 um bank rows and the least band need a core 92.5 um tall, which the 63% outline
at four lanes does not reach, so the specification's single row is used. Each lane column
holds its two banks back to back along the north edge, the even bank facing west (R0)
and the odd bank facing east (MY), so that their pin edges face the pin channels beside
the pair. The pair (16.72 um) is centred in its 26.58 um column, which leaves 4.93 um on
each side. The 2 um pin halo and the 1.5 um strip for the hold buffers of the macro
inputs fit in it, and two facing pin edges of neighbouring lanes share a channel of
9.86 um. The lanes' logic fills the strip below their banks and the pin channels.

The centre column stands between lanes 1 and 2. The accumulators sit on its south edge
as two back-to-back pairs facing three pin channels, the outer ones 6.20 um and the
middle one, which two macros face, 12.40 um wide. The fitter and capture sit above
them, near the ADC pins, the AHB block near the north pins, and the clock roots at the
die centre. Every macro stands on the 0.432 um grid of the eight-lane part.

There is no band between bank rows. The input bus runs from the west pins, the output
bus to the east pins, and the table bus from the centre to every lane, across the strip
below the banks on M2 and M4 and over the accumulators on M6. Global placement gives
the strip no lower density, because at 64 bits the buses need about half the tracks of
the eight-lane band, and the strip is three times as tall.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Window
   * - west
     - ``wave_data``, ``wave_valid``, ``wave_hold``
     - 66
     - 26 um on M6, centred on the strip below the banks (4.34 to 30.34 um above the die
       edge)
   * - east
     - ``dac_data``, ``dac_valid``, ``dclk``, ``drst_n``
     - 67
     - as west
   * - south
     - ``adc_data``, ``adc_valid``, ``oclk``, ``orst_n``
     - 59
     - the centre column less 4 um at each end, on M5
   * - north
     - AHB, ``hclk``, ``hresetn``, ``sclk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 130
     - as south

At two M6 tracks per pin the west and east pins need about 8.5 um of their 26 um window.

Clocks, power grid and scan
---------------------------

The clock structure is that of the eight-lane part: the dclk pin on the east edge, a
trunk to the roots at the die centre, the divider and the branch gates beside the
roots, the macro clock pins on the register tree, and the 2:1 paths closed at the fast
corner by clock balance within the hold budget. The trunk from the east pin to the centre
is 83 um instead of 107 um, and the farthest lane logic is about 80 um from the roots
instead of 105 um, so insertion delay falls.

The power grid has the same layers and pitches (M1 rails, M5 and M6 straps, M7 straps,
an M8 and M9 mesh with block pins on M9), so it is denser per milliwatt than on the
eight-lane part.

The 5,457 flops are swapped for scan flops after the floorplan and stitched by location
into the 16 chains of the scan ports, ordered by clock tree with a lockup latch wherever
a chain passes from one tree to another. The stitching fills the dclk and fclk chains to
355 flops and leaves the two oclk and hclk chains at 241, so the longest chain is 355
flops (534 on the eight-lane part).

Spare cells
-----------

The derivative carries spare cells from its first placement. The mix follows what ECO 2
of release 1.3 lacked after one change: every group lost its only buffer, XOR and wide OR,
and no flop was left near the AHB block or the centre. Every group therefore holds two
buffers, an XNOR, an XOR and a five-input OR, and the centre and AHB groups hold six and
five scan flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Cells
     - Count
   * - ``spare_lane0`` to ``spare_lane3``
     - the strip below each lane's banks, at the lane's centre
     - 2 scan flops, 2 BUFx2, 2 INVx2, 2 AO21, NAND2, NOR2, XNOR2, XOR2, OR5
     - 4 x 13 = 52
   * - ``spare_centre_west``, ``spare_centre_east``
     - the centre column 42 um above the core edge, over the accumulators, at a third and
       two thirds of its width
     - 6 scan flops, 3 BUFx2, 7 INVx1, 3 AND3, 2 AO21, AO32, AO332, OA331, 2 OR5, AND4, OR3,
       AND2, 2 OR2, 2 XNOR2, XOR2, AO221
     - 2 x 35 = 70
   * - ``spare_ahb_west``, ``spare_ahb_east``
     - 6 um inside the north edge of the centre column, beside the AHB pins
     - 5 scan flops, 2 BUFx2, 4 INVx1, 2 AO21, 2 AO332, NAND2, NOR2, AND2, OR3, OR2, OR5,
       XNOR2, XOR2
     - 2 x 23 = 46

The 168 cells are RVT, named ``spare_GROUP_FUNCTION_N``, tied low by their group's own
tie cell and marked do-not-touch, as in release 1.2. The spare flops are in no chain and
their clocks are tied low. A change that uses one connects its clock to the nearest leaf
of its branch and stitches it into a chain in metal.

Budgets that move
-----------------

Idle power. The idle state keeps the same free branches running: the input register,
the roots, the gate enables, the divider, the reset copies, the commit receivers and
active configuration, the table bus and the status synchronizers on dclk, the pair
buffer's read side on fclk, the ADC input register on oclk, and hclk. Only the input
register shrinks with the lanes (64 bits instead of 128), while full-load power falls to
roughly 60% of the eight-lane part's. If idle power stayed at the eight-lane part's
1.5 mW, the ratio would rise from 3.1% to about 5.1%, far under 15%.

IR drop. The grid keeps its pitches on a die 0.78 times as wide, and the macros draw
8 x 3 + 4 x 1.5 = 30 mW against 54 mW in the estimate, so the load per unit of core area
is about 0.95 of the eight-lane part's. The back-to-back bank pairs put 1.5 times the
table macro load per unit length along the north row, so the margin against 3% is no
larger than the eight-lane part's 0.8%, and the sign-off analysis decides.

Commit bus. The table bus fans out from the centre to eight table macros instead of 16,
over at most about 80 um instead of 105 um. Its hold at the fast corner is closed by
clock balance, as on the eight-lane part, and its setup has most of a cycle.

Latency and transport. The latency stays 11 cycles with transport alone in the first
and last stages. Lane 3's input and lane 0's output cross about 165 um at most instead
of 213 um, so those stages gain margin.

Chain lengths. The longest chain holds 355 flops instead of 534, so a shift takes
3.55 us at 100 MHz. The lockup latches stand where the chains change tree, as before.

Hold-cell area. The macro inputs that need 50 ps of hold number 912 (8 x 42 on the
table macros and 4 x 144 on the accumulators) instead of 1,248. The accumulators' pins do
not shrink with the lanes, so the pins per unit of cell area rise by about 16%, and the
share is expected a little above the eight-lane part's 3.4%, under 7%.

SLVT share. Synthesis maps with RVT and LVT, and SLVT is used only where a path needs it.

Building and checking
---------------------

``make LEVEL=lane4`` builds the derivative in ``build/lane4`` from a copy of the sources
with the patches of ECO 1, ECO 2 and the derivative applied. It uses the constraints of
the 1.48 GHz part, ``constraints/func.sdc`` and ``constraints/shift.sdc``, the flow
settings with ``lane4/settings.tcl`` (spare cells and thread count), and the sign-off
configuration ``signoff/dpd_4lane.toml`` with the derivative's locked limits. ``make
signoff`` builds and signs off releases 1.0 to 1.4 in turn.

RTL freeze
----------

The derivative's RTL, the patch of commit aee09a0 on release 1.3's sources, was frozen
after its first full pass, together with the outline. A later change to it needs a
reason from a report, a review or a failing test, and a row in the review table.
