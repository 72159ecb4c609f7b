Release 1.7: parity-protected tables
====================================

Release 1.7 is a derivative of release 1.6 whose table banks carry a parity bit beside each node.
A node corrupted in a bank shows in status and never reaches the DAC as a wrong correction. The 16
banks move from the kit's 256 x 32 macro to its 256 x 34 macro, which is 0.57 um wider, so the
derivative gets an outline of its own. Release 1.6's function, ports, latency (11 cycles, fixed),
throughput (8 samples per cycle, no stall), clock gates and power measures stay, and the
accumulators stay 128 x 64. The specification ("Table parity") and the interface specification
("Table parity") give the function. This plan gives how it is built and the budgets that move.

The RTL stands as ``parity/rtl.patch``, applied after release 1.6's patch, and the bench as
``parity/bench.patch``, applied after the bench patch of release 1.1. ``make LEVEL=parity`` builds
the derivative from a copy of the sources, so every earlier release builds as before.

Word format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - node ``(r, c)``
   * - 31:16
     - node ``(r, c+1)``
   * - 32
     - even parity of bits 15:0
   * - 33
     - even parity of bits 31:16

One parity bit per node, not one per word, lets a check name the node that failed and keeps the
check of each half to a 17-input XOR, which fits beside the existing logic of a stage. A word of
all zeros has true parity.

Generators
----------

Both writers compute parity where the data is made, so the table bus only widens to 34 bits:

- AHB table writes take their parity on hclk from the write data, when the table request is
  formed. The request's holding registers already cross to dclk as a qualified crossing, and the
  two parity bits travel with them. ``PARITY_INVERT`` inverts both bits.
- Apply's writes take their parity on fclk from the new word, when the engine loads it. Apply never
  inverts.

Checks in the pipeline
----------------------

.. list-table::
   :header-rows: 1

   * - Reader
     - Where the check sits
     - How its result travels
   * - lane
     - from the corner registers (edge n+4) to a flag registered at n+5; both banks' words, four
       nodes, only when the sample reads the banks
     - the flag rides n+5 to n+7 and clears the read flag that the final add uses at n+8, so the
       sample takes its code unchanged at n+9 and leaves at n+11; the failing bank and word address
       go to the centre with the flag
   * - AHB table read
     - lane 0's checker, on the word of the named bank, from the corner register (five cycles after
       issue); the checker is free, because the bus reads only when no sample reads
     - the table bus takes the flag one cycle after the read word and answers ERROR; a pulse with
       bank and address goes to the centre at the same stage as the lanes' flags
   * - apply's read
     - the same check as the AHB read
     - a flag beside the read word tells apply to skip the word

The lane checks from registers and not from the macro outputs, because the read stage keeps only
133 to 189 ps of setup slack at SS in release 1.6 (lane 0's odd bank has the least), and a 17-input
XOR costs about five gate levels. From the corner registers the check has a stage of its own: five
XOR levels and an OR, about 150 ps at SS against a 676 ps cycle. The flag then passes three flops in
the lane, each beside the one before, so setup is not at risk. Hold at FF is that of any lane
register to register path on one branch of the lane gate. The check's bank address and the read flag
are carried from the address stage with the sample, as row (4 bits) and column (5 bits) from which
both banks' word addresses follow. The flag counts only for a sample that the lane's reset valid
flag marks, because after power-up, a reset or scan shift the corner and read-flag registers hold
anything, and a flag left set while the lane gate is shut would be reported again and again.

A bus read is checked by lane 0's checker rather than in the table bus, because the returned word
crosses up to 100 um from lane 0 to the centre in the cycle that takes it, and a check there would
share that cycle with the wire.

The centre picks the first failing lane in each cycle and holds the report. It takes up to eight
lane flags and addresses from up to about 100 um away at n+5 and registers its pick at n+6, so this
path has a cycle of wire and a priority mux, about 300 ps at SS with buffers.

Policies
--------

- Lane: the sample passes uncorrected and never clips, which is what it would do with correction
  disabled, so the DAC sees the uncorrected code and never a corrupted correction.
- AHB read: ERROR, so software that compares a read-back with its copy never takes a failing word
  for a good one. The location register names the word.
- Apply: the word is skipped in every lane. Its replicas keep their content, which stays equal
  unless one lane alone was corrupted, and the word keeps failing until software writes it again.
  Apply reads lane 0 alone, so a word corrupted only in another lane is overwritten with a correct
  new word and repaired.
- Fitter: a lane failure in CLEAR, ACCUM or SOLVE drops the block and starts CLEAR again. The
  delay line's corrected flag is written at the input, five cycles before the check. Leaving out
  the pair alone would need the check to clear the flag of the code slot that took the sample, and
  a copy of the slot choice for the five cycles in between. Dropping the block costs nothing while
  the table is sound, needs no register in capture, and the fitter stops learning only while a
  failing word is read, which software repairs. SOLVE is included because with a small
  ``CAP_OFFSET`` the block's last pair can be taken a few cycles before its sample's failure
  arrives. The centre holds the failure for two dclk cycles, so that an fclk edge sees it, and the
  path is an ordinary 2:1 path.

Event and location to hclk
--------------------------

The report follows the clipped-code event, so ``TABLE_PARITY`` keeps every rule of
``CODE_CLIPPED``. A free dclk branch holds a two-bit Gray count that advances at most once in 20
dclk cycles while failures are pending. The first failure since the last advance is written into
the one of four location slots that the next count value names. hclk synchronizes each bit of the
count, compares it one cycle behind, as it does the clip toggle, and on a change sets the bit. It
loads ``PARITYLOC`` from the slot that the new count names when the bit was clear, and also when a
write of 1 to the bit falls in the same cycle, so that the location always belongs to the event
that leaves the bit set.

The slots cross as a qualified crossing. A slot is written at the latest at the advance that names
it and again only three advances later, at least 60 dclk cycles (40.5 ns) on. hclk reads it at
most four hclk cycles after the advance, 21 ns at the lowest hclk of 190 MHz. The Gray count
changes one bit per advance. Two synchronizers can see their changes up to two hclk cycles apart
(10.5 ns at 190 MHz), and two advances are at least 13.5 ns apart, so hclk sees every count in
order. The pacing of 16 dclk cycles that the clip toggle uses would leave 0.3 ns here. The slots
have no reset: the count is reset and says which slot holds a report, and a slot that a dclk
reset cleared could be read by an advance that hclk saw just before the reset.

The bound of 10 hclk cycles counts from the edge at which the sample leaves for a lane read, from
the end of the ERROR response for an AHB read, and from ``BLOCK_DONE`` for apply's read. For a lane
failure that comes just after an advance, the worst case, the report leaves the centre at most 21
dclk cycles after the check, 15 after the sample leaves, and then passes the synchronizer, the
trail and the sticky bit in at most four hclk cycles: 9.0 hclk cycles at 493 MHz and 5.9 at 190
MHz. An AHB read's ERROR response ends at least three hclk cycles after its check, and
``BLOCK_DONE`` is set at least three dclk cycles and two hclk cycles after apply's check, so both
keep the bound with room.

A dclk reset returns the count to zero at its first edge, and hclk masks the change while it sees
the reset, as it masks the clip toggle. A lane read can follow a dclk reset only after a commit has
enabled correction, and hclk takes a commit only after it has seen the reset end, so no failure
is reported while the mask stands.

Injection
---------

``TBLTEST.PARITY_INVERT`` is an hclk register bit. While it is set, every AHB table write stores
both parity bits inverted, in every replica, so the bench and software can plant a failing word.
Apply's writes ignore it, so a block applied while the bit is left set writes true parity. A write
with the bit clear rewrites a word with true parity.

Outline
-------

The outline follows the rule of release 1.0: the cell area of the first synthesis and the macros
at the starting utilization of 63%, 2.2 : 1, with the 1.08 um core margin. Before the first
synthesis, the parity logic was estimated at about 1,230 cells and 246 um2:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - eight lanes: 68-bit check, address and flag registers, wider corners and bus registers
     - 888
     - 176
   * - centre: priority pick, count, pacing, slots
     - 140
     - 33
   * - table bus: check of the returned word
     - 40
     - 7
   * - AHB: generator, synchronizers, ``PARITYLOC``, ``TBLTEST``
     - 113
     - 22
   * - fitter: generator, skip and drop
     - 47
     - 8

With release 1.6's 5,949 um2 of cells this gives about 6,195 um2, and with the macros (16 x 8.93 x
42.0 um and four accumulators, 7,125 um2) a core area of 21,143 um2 at 63%. At 2.2 : 1 that is a
core 98.03 um tall, 363.08 rows of 0.27 um. Rounding up to 364 rows, as release 1.0's floorplan
does, gives a die of 21,934 um2, over the limit of 21,900 um2, and 363 rows at 2.2 : 1 start at
63.03%. The derivative therefore keeps 363 rows (98.01 um) and takes the width from the first
synthesis at 63%, which makes the outline 2.20 : 1 to within 0.5% for up to about 290 um2 of parity
logic. The die limit is met up to about 290 um2 of parity logic, so the RTL carries row and column
rather than two addresses, checks bus reads with lane 0's checker, and keeps no register that the
function does not need.

The first synthesis of the RTL gave 6,204 um2 of cells, 255 um2 over release 1.6, after a draft that
registered every lane's report a second time at the centre had given 6,259 um2. The outline was
frozen at 215.892 x 98.01 um of core (363 rows, 3,998 sites, 63.0%, 2.203 : 1), a die of 218.052 x
100.170 um = 21,842 um2.

Floorplan
---------

The floorplan is release 1.6's, rebuilt on the new outline by the same scripts, and every pin keeps
its edge and its order from release 1.0:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
     - Why
   * - bank columns
     - 8.36 um macros
     - 8.93 um macros, each bank row 4.6 um longer
     - the 256 x 34 macro
   * - lane columns
     - 20.18 um
     - 20.81 um
     - the core's extra width shared out over the lanes, the centre column kept
   * - centre column
     - 49.44 um
     - 49.44 um
     - set by the accumulators, which are unchanged
   * - band between the bank rows
     - 11.31 um at 60% density
     - 13.47 um at 60% density
     - the core is 2.16 um taller at the same bank height
   * - accumulators
     - two back-to-back pairs at the foot of the centre column
     - the same
     - unchanged
   * - pins
     - release 1.0's positions
     - release 1.0's order on each edge, each edge's pins as one ordered group in release 1.0's
       windows; the north pins stand in 12.4 um against release 1.0's 39.5 um
     - the outline is new; a layout with the pins at release 1.0's shares of the new edges broke
       the skew limit (62.1 ps at SS)
   * - M7 straps
     - from 1.0 um off the west core edge
     - centred on the core (4.76 um off)
     - lane 7's banks had no M7 pair over them (``runs/table_parity.rst``)
   * - M8 and M9 mesh, supply pins
     - 21.6 um pitch, ten pairs
     - 20.8 um pitch, eleven pairs
     - the wider core left 15 um at the east edge without a pair

Budgets that move
-----------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 1.6
     - Release 1.7 plan
   * - power at TT in the window
     - 176.13 mW
     - 179.2 mW before the parity logic (the table macros' estimates rise from 48.0 to 51.04 mW);
       about 1.3 mW for the parity logic, mostly the lanes' new flops, which clock with every
       sample; limit 182.0 mW. Sign-off read 181.09 mW, the parity logic taking about 1.9 mW
   * - static drop at full load
     - 2.21% VDD, 2.25% VSS
     - sign-off loads each bank with its view's power in the window and the estimate, 7.12 mW in
       release 1.6, 7.31 mW with the estimate of 3.19 mW; lane 0's odd bank (1.66% VDD in release
       1.6) near 1.7%, the worst point (VSS at lane 7's even bank, 2.25%) near 2.3%; limit 3%.
       Sign-off read 1.98% VDD and 2.08% VSS once the M7 straps were centred
   * - idle power
     - 3.1% of full load
     - the checkers sit behind the lane gate and the report changes only at a failure, so about
       3.1%; limit 15%. The own check read 3.2%
   * - die
     - 20,879 um2 (release 1.0's outline, 213.03 x 98.01 um)
     - about 21,810 um2; limit 21,900 um2. Frozen at 21,842 um2

RTL freeze
----------

The RTL was frozen at the first full pass, on the patch of commit 4e3132d. One change followed, for a
failing bench run: the fitter's SOLVE branch did not act on a lane failure, so a block whose
failure came in SOLVE was applied (commit 11081d3). Sign-off's mutants and coverage ran on the RTL
with that change.
