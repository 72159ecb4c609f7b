Zeolite-DPD interface
=====================

This is what you see at the ports and registers of ``dpd``. It is complete enough to
verify the block from, together with the function in the specification. Times are in
cycles of the named clock. Where two requests can meet on one address or resource,
the outcome is given, or the order is stated to be free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``wave_data``
     - in
     - 16 x ``LANES``
     - west
     - dclk
     - lane ``i`` in bits ``16i+15 .. 16i``: code in bits 13:0 (offset binary), markers in 15:14
   * - ``wave_valid``
     - in
     - 1
     - west
     - dclk
     - the word holds ``LANES`` samples
   * - ``wave_hold``
     - in
     - 1
     - west
     - dclk
     - the sequencer holds the output; tables may be written
   * - ``dac_data``
     - out
     - 16 x ``LANES``
     - east
     - dclk
     - corrected codes with their markers, same layout; zero while ``dac_valid`` is low
   * - ``dac_valid``
     - out
     - 1
     - east
     - dclk
     - ``wave_valid`` delayed by 11 cycles
   * - ``dclk``, ``drst_n``
     - in
     - 1
     - east
     -
     - 1.48 GHz clock and its reset
   * - ``adc_data``
     - in
     - 56
     - south
     - oclk
     - four 14-bit samples, sample ``k`` in bits ``14k+13 .. 14k``, earliest first
   * - ``adc_valid``
     - in
     - 1
     - south
     - oclk
     - the word is a real conversion
   * - ``oclk``, ``orst_n``
     - in
     - 1
     - south
     -
     - 592 MHz clock forwarded by the ADC, and its reset
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - north
     - hclk
     - AHB-Lite slave inputs (``hburst`` and ``hprot`` are not used)
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - north
     - hclk
     - AHB-Lite slave outputs
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - north
     -
     - 400 MHz fabric clock and its reset
   * - ``sclk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     -
     - north
     - sclk
     - scan shift; ``scan_mode`` and ``scan_en`` must be low in functional use
   * - ``scan_out[15:0]``
     - out
     - 16
     - north
     - sclk
     - scan chain outputs; low in the RTL, driven by the chains after stitching

The sample ports are 128 bits wide in releases 1.0 to 1.3 (eight lanes) and 64 bits wide
in release 1.4 (four lanes). Every other port is the same in every release.

Waveform path
-------------

A word sampled at dclk edge ``n`` leaves on ``dac_data`` and ``dac_valid`` so that the DAC
samples it at edge ``n + 11``. This holds for every word and in every state. There is
no backpressure and no stall. The latency never changes, so markers stay aligned with
their samples and channels stay aligned with each other.

While ``dac_valid`` is low, ``dac_data`` is zero. Each sample of a valid word leaves with
its markers and with the corrected code given in the specification's lane function,
or with its code unchanged when the word is held, correction is disabled, or the word
is not valid.

The active ``CORR_EN`` bit changes at one word boundary for every lane at once. Which
word is the first to see a committed change is not fixed relative to the AHB
transfer, but the change is never split within a word.

AHB-Lite slave
--------------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. Only 32-bit
transfers (``hsize`` = 2) to word-aligned addresses are served; any other size or
alignment, and any address outside the map, ends with an ERROR response and changes
nothing. An ERROR response takes two cycles: ``hreadyout`` low with ``hresp`` high, then
both high. ``hrdata`` carries read data in the cycle that ends a read's data phase with
OKAY, and is zero in every other cycle. Bursts are served as single transfers.

Writes to ``ID``, ``STATUS``, ``BLOCKS`` and ``PARITYLOC`` are ignored with OKAY. Register reads and
writes complete with no wait state, except ``COMMIT``, ``SNAP`` writes and the table
window, which wait for the dclk side as described below. Every transfer completes
within 24 hclk cycles of the start of its data phase.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 31:24 0x5A, 23:16 0x44, 15:8 ``LANES``, 7:0 0x01
   * - 0x004
     - ``CTRL``
     - RW shadow
     - 0 ``CORR_EN`` (0), 1 ``CAP_EN`` (0), 2 ``FIT_EN`` (0), 7:4 ``BLOCK_LOG`` (0), 11:8 ``MU`` (0)
   * - 0x008
     - ``CAPCFG``
     - RW shadow
     - 8:0 ``CAP_OFFSET`` (16; at eight lanes below 16 acts as 16 and above 383 as 383, at
       four lanes below 8 acts as 8 and above 191 as 191), 17:16 ``ADC_PICK`` (0)
   * - 0x00C
     - ``FLOOR``
     - RW shadow
     - 24:0 ``ENERGY_FLOOR`` (0)
   * - 0x010
     - ``STEPMAX``
     - RW shadow
     - 15:0 ``STEP_MAX`` (0); values above 32767 act as 32767
   * - 0x014
     - ``COMMIT``
     - WO, reads 0
     - any write copies the shadow registers to the active ones
   * - 0x018
     - ``STATUS``
     - RO
     - 0 ``DCLK_RESET``, 1 ``OCLK_RESET``, 2 ``CAP_RUN``, 3 ``CAP_STALE``, 4 ``TBL_MID_UPDATE``,
       5 ``FIT_BUSY``, 6 ``FIT_ACCUM``
   * - 0x01C
     - ``EVENTS``
     - RW1C
     - 0 ``CAP_REALIGNED`` (0), 1 ``DRST_SEEN`` (1), 2 ``BLOCK_DONE`` (0),
       3 ``CODE_CLIPPED`` (0), 4 ``CLIP_HIGH`` (0), 5 ``CLIP_LOW`` (0), 6 ``TABLE_PARITY`` (0);
       bits 4 and 5 exist in releases 1.3 and 1.4 and read as zero in the others, bit 6 exists
       in release 1.7 and reads as zero in the others
   * - 0x020
     - ``BLOCKS``
     - RO
     - 7:0 number of blocks applied since the last dclk reset, modulo 256; reads 0 while
       ``DCLK_RESET`` reads 1 and for three hclk cycles after it
   * - 0x024
     - ``SNAP``
     - RW
     - write: arm; read: 31 ``SNAP_VALID``, 27:14 paired current code, 13:0 ADC sample
   * - 0x040
     - ``TBLTEST``
     - RW
     - 0 ``PARITY_INVERT`` (0); release 1.7 only
   * - 0x044
     - ``PARITYLOC``
     - RO
     - 1:0 ``SOURCE`` (0), 10 ``BANK`` (0), 9:2 ``WORD`` (0), 14:12 ``LANE`` (0); release 1.7 only
   * - 0x800 .. 0xFFC
     - ``TABLE``
     - RW
     - bank word: address bit 10 selects the bank (0 even, 1 odd), bits 9:2 the word address

Unused bits read as zero and ignore writes. Shadow registers read back what was written.
The two registers of release 1.7 start a group of their own at 0x040, so that 0x028 to 0x03C stay
outside the map as in release 1.1. In releases before 1.7, 0x040 and 0x044 lie outside the map too.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - ``DCLK_RESET``
     - the dclk and fclk domains are in reset
   * - ``OCLK_RESET``
     - the oclk domain is in reset
   * - ``CAP_RUN``
     - capture is aligned and its read schedule is running
   * - ``CAP_STALE``
     - capture aligned since the last commit; no pair is used until the next commit
   * - ``TBL_MID_UPDATE``
     - the fitter is applying an update; the replicas may differ from the last block's values
   * - ``FIT_BUSY``
     - the fitter is in any state but IDLE
   * - ``FIT_ACCUM``
     - the fitter is accumulating a block
   * - ``CAP_REALIGNED``
     - capture realigned because the FIFO level left its window, or after an oclk reset; set at
       most 4 hclk cycles after ``CAP_RUN`` falls for the realignment
   * - ``DRST_SEEN``
     - a dclk reset took place (set after an hclk reset too); the tables may hold a partial
       update or power-up contents and must be loaded before correction is enabled. Reads 1
       whenever ``DCLK_RESET`` does, so a write of 1 during a dclk reset leaves it set
   * - ``BLOCK_DONE``
     - a block was applied; set at most 4 hclk cycles after ``STATUS`` first shows
       ``TBL_MID_UPDATE`` clear at the end of an apply, and ``BLOCKS`` has counted by then
   * - ``CODE_CLIPPED``
     - a lane clipped a corrected code to 0 or 16383 (see Clipped codes)
   * - ``CLIP_HIGH``
     - a lane clipped a corrected code to 16383, because its sum was above 16383 (see Clip
       direction)
   * - ``CLIP_LOW``
     - a lane clipped a corrected code to 0, because its sum was below 0 (see Clip direction)
   * - ``TABLE_PARITY``
     - a bank read failed its parity check (see Table parity)

Each status level passes its own two-flop synchronizer, so a read can see a bit up to
three hclk cycles late. The bits are independent, so a read during a change of state
can show the old value of one bit and the new value of another.

Clipped codes
~~~~~~~~~~~~~

``CODE_CLIPPED`` is set when a lane saturates a corrected code: the word was valid,
``wave_hold`` was low, correction was enabled, and the interpolated sum before
saturation was below 0 or above 16383. Codes corrected while an apply is paused count
too, since the lanes correct them with the partly updated table. A code that was passed
on uncorrected never sets it, and neither does a corrected code whose exact sum is 0 or
16383. Clips in consecutive cycles or lanes set the bit once.

Count from the dclk edge at which the first clipped code appears on ``dac_data``. Every
read of ``EVENTS`` whose address phase is sampled 10 hclk cycles or more after that edge
returns ``CODE_CLIPPED`` set, unless the bit was cleared in between by a write or an hclk
reset that followed that edge. The bound holds at the specified clock frequencies, and
for any hclk from 190 MHz to 493 MHz at 1.48 GHz dclk.

- A dclk reset keeps the bit. A code that appears on ``dac_data`` less than 10 hclk
  cycles before ``drst_n`` falls may not set it, and words that are in the lanes when the
  reset starts never leave the block and never set it.
- An hclk reset clears the bit. A clip whose event reaches hclk during the reset is lost.
- A write of 1 to bit 3 clears it, unless a clip event arrives in the same hclk cycle, in
  which case the bit stays set. A write of 0 leaves it.

Clip direction
~~~~~~~~~~~~~~

In release 1.3, ``CLIP_HIGH`` and ``CLIP_LOW`` tell you in which direction the lanes
clipped. A clip at full scale calls for less gain, and a clip at zero for more offset.
``CLIP_HIGH`` is set by a clip to 16383 (the interpolated sum was above 16383) and
``CLIP_LOW`` by a clip to 0 (the sum was below 0). Each bit follows every rule of
``CODE_CLIPPED`` above, for the clips of its own direction:

- the same qualification of a clip (valid, ``wave_hold`` low, correction enabled, and an
  exact 0 or 16383 never sets it);
- the same bound of 10 hclk cycles, counted from the dclk edge at which the first code
  clipped in that direction appears on ``dac_data``, over the same range of hclk;
- a dclk reset keeps the bit, an hclk reset clears it, a write of 1 clears it unless an
  event of that bit arrives in the same hclk cycle, and a write of 0 leaves it.

A high and a low clip in one word, in one cycle or in a run of cycles set both bits.
``CODE_CLIPPED`` keeps its meaning, so software written for release 1.1 runs unchanged.

The three bits pass to hclk on separate synchronizers whose toggles change in the same
dclk cycle, so each is set at an hclk edge of its own. A read can show ``CODE_CLIPPED``
set and the direction bit of the same clip still clear, or the reverse, when its address
phase is sampled within one hclk cycle of the first of them being set. A read one hclk
cycle later shows both. Which of them is set first is free. The bits stay independent
sticky bits: a write of 1 or an hclk reset that falls in that cycle acts on each bit by
its own rule, so it can clear one of them and leave the other, and they then disagree
until the next clip of that direction.

Table parity
~~~~~~~~~~~~

In release 1.7 every table word holds two parity bits, one for each node, and every read of a
bank is checked (specification, "Table parity"). Seen from the ports and registers:

- A sample whose word reads the banks (``wave_valid`` set, ``wave_hold`` low, ``CORR_EN`` set)
  and any of whose four corner nodes fails leaves on ``dac_data`` with its code unchanged, at
  the same edge at which it would have left corrected. It never sets ``CODE_CLIPPED``. The
  other samples of its word are corrected as usual.
- An AHB table read of a failing word ends with ERROR, whether or not the other node of the
  word passes. A refused read is not a check and sets nothing.
- Apply leaves a failing word as it is in every lane and goes on with the next word. The block
  still ends, sets ``BLOCK_DONE`` and counts in ``BLOCKS``.
- When a lane read fails while the fitter is in CLEAR, ACCUM or SOLVE, the block is dropped and
  the fitter starts CLEAR again. A dropped block sets no ``BLOCK_DONE`` and is not counted. While
  the lanes keep reading a failing word, the fitter keeps starting CLEAR and applies no block.
- Every failing read sets ``TABLE_PARITY``.

While ``PARITY_INVERT`` is set, every AHB table write stores both parity bits inverted, so the
written word fails in both nodes in every replica. Apply's writes always store true parity. A
write with ``PARITY_INVERT`` clear stores true parity, so rewriting a word clears its failure
from the next read on. An hclk reset clears ``PARITY_INVERT``. A table write takes the value of
``PARITY_INVERT`` that the last write to ``TBLTEST`` before the table write's address phase left.

``PARITYLOC`` tells the first failing read since ``TABLE_PARITY`` was last clear:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``SOURCE``
     - 0 nothing since the hclk reset, 1 a lane read, 2 an AHB table read, 3 apply's read
   * - ``LANE``
     - the lane for a lane read, 0 for the others
   * - ``BANK``
     - 0 even bank, 1 odd bank
   * - ``WORD``
     - the word address in the bank, ``{r >> 1, c}``

``BANK`` and ``WORD`` sit where the table window's address has them, so the failing word is at
offset ``0x800 + (PARITYLOC & 0x7FC)``. A lane read in which both banks fail reports the even
bank. When reads of several lanes fail in one dclk cycle, the register keeps the lowest lane. A
bus read never fails in the same cycle as a lane read.

``PARITYLOC`` is loaded at the hclk edge at which ``TABLE_PARITY`` is set from clear, and at the
edge of a write of 1 to bit 6 in which a parity event arrives (the bit then stays set). At that
edge it takes the first failing read that the dclk side had not yet reported. It keeps its value
while the bit stays set, and after it is cleared until the next event. So after you clear the bit,
the next value belongs to a read that failed after the last report, which can lie a few hclk
cycles before your write, within the bound below.

``TABLE_PARITY`` follows every rule of ``CODE_CLIPPED`` (see Clipped codes). Count from this edge:

- for a lane read, edge n+11, at which the DAC samples the uncorrected code of a word sampled at
  edge n;
- for an AHB table read, the hclk edge that ends its ERROR response;
- for apply's read, the hclk edge at which ``BLOCK_DONE`` is set for the block whose apply met
  the word.

Every read of ``EVENTS`` whose address phase is sampled 10 hclk cycles or more after that edge
returns the bit set, unless it was cleared in between by a write or an hclk reset that followed
the edge, for any hclk from 190 MHz to 493 MHz. A dclk reset keeps the bit and ``PARITYLOC``; a
read checked less than 10 hclk cycles before ``drst_n`` falls may not set it. An hclk reset clears
both, and a failure whose report reaches hclk during the reset is lost. A write of 1 to bit 6
clears the bit unless a parity event arrives in the same hclk cycle, and a write of 0 leaves it.
``TABLE_PARITY`` and the clip bits pass on separate synchronizers, so their order is free when
both are set within one hclk cycle.

The tables hold no defined content after power-up, and scan shift writes the banks with whatever
the chains hold. Load every word after power-up and after a scan test, before correction is
enabled. In tables that were never loaded, about three words in four fail.

Commit
~~~~~~

A write to ``COMMIT`` holds the bus (``hreadyout`` low) until the dclk side acknowledges.
The shadow values travel from holding registers that have no reset and load only while
the handshake is idle. The dclk active registers take them at one dclk edge and the
fclk active registers at the next fclk edge, before the acknowledge. Every commit
clears ``CAP_STALE``. The write then ends with OKAY.

If the dclk domain is in reset when ``COMMIT`` is written, or enters reset before the
acknowledge, the write ends with ERROR and the active registers keep their reset
values. Samples that leave before the reset can already carry the committed values. If hresetn cuts a commit, the commit takes effect whole or not at all.

Table window
~~~~~~~~~~~~

A table write sends one 32-bit word to the same bank and address of every lane. A table
read returns the word from lane 0's bank. Each access is decided once in dclk, at the
lanes' address stage:

- It takes place and ends with OKAY if the word passing that stage reads no bank
  (``wave_valid`` low, ``wave_hold`` high, or correction disabled) and no update is being
  applied.
- It is refused and ends with ERROR, changing nothing, if a word in that stage reads the
  banks, if the fitter is applying (``TBL_MID_UPDATE``), or if the dclk domain is in reset
  or enters reset before the answer.

The response tells the outcome: a table write that ends with OKAY was written to every
replica, and one that ends with ERROR was written to none. While ``wave_hold`` is high
(or ``wave_valid`` low) and no update is applied, every table access succeeds. Around an
edge of ``wave_hold`` the outcome depends on the dclk cycle of the decision, which is not
fixed relative to hclk. An access in the cycle in which apply starts either completes
before apply's first access or is refused.

The number of wait states of a table access is not defined. It depends on the phase of
dclk against hclk and on the state of the dclk side when the request arrives, and only
its bound of 24 hclk cycles is part of this specification. A read that is refused when
apply starts can therefore end a cycle earlier or later than another refused read.

Pair snapshot
~~~~~~~~~~~~~

A write to ``SNAP`` clears ``SNAP_VALID`` and arms the snapshot. It holds the bus until
the dclk side has taken the arm. The next pair that capture forms, used or not, is
stored, and ``SNAP_VALID`` then reads 1 with the pair's ADC sample and current code.
The stored pair stays until the next arm. A write while the dclk domain is in reset
ends with ERROR.

To calibrate ``CAP_OFFSET``, send a code sequence in which each code identifies its
sample, arm the snapshot, read the pair, and move ``CAP_OFFSET`` by the distance in
samples between the ADC sample's code and the paired code. Commit, and capture uses
pairs from then on.

Fitter and apply
----------------

The fitter's function is in the specification. Seen from the ports:

- Apply reads and writes the banks only in dclk cycles whose word reads no bank
  (``wave_hold`` high, ``wave_valid`` low or correction disabled). While the words read the
  banks, apply pauses and ``TBL_MID_UPDATE`` stays set; the lanes then correct with a table
  of which some words are updated and some are not. Apply continues in the next cycle whose
  word reads no bank, so any pattern of ``wave_hold`` that keeps giving such words lets it
  finish, however short and regular the held windows are.
- When apply ends, every replica holds the same updated table, ``BLOCK_DONE`` is set and
  ``BLOCKS`` counts up by one. In release 1.7, a word that failed its parity check in lane 0 is
  left as it was in every replica (see Table parity).
- Clearing ``FIT_EN`` ends a block in CLEAR, ACCUM or SOLVE at once; a block in APPLY
  finishes first.
- AHB table accesses during apply end with ERROR.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Kept
   * - ``drst_n``
     - 64 dclk cycles
     - lanes and output (``dac_valid`` low, ``dac_data`` zero), dclk and fclk active
       configuration, capture read side, fitter, table bus, the previous code of lane 0, the
       pair snapshot (``SNAP`` reads 0)
     - table contents, accumulator contents (cleared before the next block), the sticky bits of
       ``EVENTS`` (``DRST_SEEN`` is set), and in release 1.7 ``TBLTEST`` and ``PARITYLOC``
   * - ``orst_n``
     - 16 oclk cycles
     - ADC input register, FIFO write side
     - everything else; if capture is aligned (``CAP_RUN``), it flushes while the oclk domain
       is in reset and aligns again after it, setting ``CAP_REALIGNED``; otherwise nothing is
       set
   * - ``hresetn``
     - 16 hclk cycles
     - AHB slave, shadow registers, ``EVENTS`` (``DRST_SEEN`` set), ``TBLTEST`` and
       ``PARITYLOC`` (release 1.7), requests of the handshakes
     - active configuration, commit and table holding registers, tables

The minimum lengths let the slowest clock that must see each reset do so, and let
every handshake that crosses to another domain return to idle on both sides. The
dclk reset must last until hclk has seen it and dropped any request, and dclk has
seen the request drop (about 10 ns); 64 dclk cycles (43 ns) covers it with margin.

While a domain is in reset, its ports accept no transfer:

- During a dclk reset, words on ``wave_*`` are ignored and ``dac_valid`` is low. AHB
  ``COMMIT``, ``SNAP`` writes and table accesses end with ERROR; other registers work.
- During an oclk reset, ADC words are not written into the FIFO.
- During an hclk reset, ``hreadyout`` is high, ``hresp`` low and ``hrdata`` zero, and no
  transfer is taken.

Reset entry. Count rising edges of the domain's clock from the fall of its reset pin,
edge 1 being the first edge after the fall. A fall within the setup time of an edge
counts from the next edge.

- Edge 1: the registers on free branches are reset. For ``drst_n``, ``dac_valid`` is low
  and ``dac_data`` zero after this edge.
- Edge 2: the domain's clock gates are forced open, and the registers behind them are
  reset from here on. For ``drst_n``, the divider is shut from this edge, so fclk rises at
  most once more, on edge 1 if that is an fclk edge, and then stays low. In release 1.5
  the gates of the macros and of the delay store's rows 1 to 4 are not forced, because
  nothing behind them takes a reset (specification, "Resets"). Release 1.6 adds gates on
  the capture's code slots, the sample that they take and the pair buffer entries, on the
  table bus fields and read word, and on the step divider's data registers, none of them
  forced in reset for the same reason.

Reset exit. Count rising edges of the domain's clock from the rise of its reset pin in
the same way. The sequence is the same for every reset, and ``drst_n`` adds the restart
of fclk.

.. list-table::
   :header-rows: 1

   * - Edge
     - Domain
     - fclk (``drst_n`` only)
   * - 1
     - in reset
     - stopped
   * - 2
     - in reset, and leaves reset after this edge
     - stopped
   * - 3
     - takes its first transfer (for ``drst_n``, a word on ``wave_*``; for ``hresetn``, an
       AHB address phase); clock gates forced open for the last time
     - stopped
   * - 4
     - clock gates follow their enables
     - first fclk edge, fclk domain in reset
   * - 6
     -
     - second fclk edge, fclk domain leaves reset after it
   * - 8
     -
     - first fclk edge at which the fitter runs

From edge 4, fclk rises on every second dclk edge. After ``orst_n``, the FIFO takes ADC
words again from edge 4 on, once the capture enable has passed its synchronizer. Which
word is the first is not visible at the ports, because capture realigns after an oclk
reset.

A reset of one domain alone leaves every handshake idle on both sides:

- A dclk reset aborts a commit or table access in flight: the hclk side sees
  ``DCLK_RESET`` and ends the transfer with ERROR. Capture stops (``CAP_EN`` is
  cleared), the fitter returns to IDLE, and ``DRST_SEEN`` is set. Load the tables
  and commit again before enabling correction.
- An oclk reset makes capture realign when it ends. Pairs are not used until the next
  commit.
- A COMMIT, SNAP write or table access that starts after the dclk domain has left reset is
  served normally. Because hclk sees the dclk reset through a synchronizer, such a transfer
  may wait up to three hclk cycles before it starts.
- An hclk reset drops any request in flight; a commit or table write already taken by
  the dclk side completes whole, and its answer is discarded. The first AHB transfer
  after the reset is served normally, waiting if needed until the dclk side is idle.

Scan
----

In shift mode, ``scan_mode`` and ``scan_en`` are high and every flip-flop is clocked by
``sclk``. Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. The chains invert,
since the kit's scan flip-flop has only an inverted output, and their order and
inversions are listed with the stitched netlist.

The 1.6 GHz grade
-----------------

Release 1.2 has the same ports, pins, registers, reset rules and latency as release
1.1. Only the clock rates and the figures that follow from them differ:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.48 GHz part
     - 1.6 GHz grade
   * - ``dclk``
     - 1.48 GHz
     - 1.6 GHz
   * - ``oclk`` (2/5 of ``dclk``)
     - 592 MHz
     - 640 MHz
   * - sample rate
     - 11.84 GS/s
     - 12.8 GS/s
   * - loop delay that ``cap_offset`` covers (383 samples, about 48 dclk cycles)
     - 32.4 ns
     - 29.9 ns
   * - of that, the delay outside the block (DAC to ADC)
     - about 15.5 ns
     - about 14.3 ns
   * - hclk range for the ``CODE_CLIPPED`` bound of 10 hclk cycles
     - 190 to 493 MHz
     - 205 to 533 MHz
   * - ``drst_n`` minimum length (64 dclk cycles)
     - 43 ns
     - 40 ns

The interface delays at the ports keep their picosecond values.

Release 1.3 is release 1.2 with ``CLIP_HIGH`` and ``CLIP_LOW`` added to ``EVENTS`` (see
Clip direction). Its clock rates, hclk range and reset lengths are those of the 1.6 GHz
grade in the table above. The 1.48 GHz part has no spare cells and does not get the two
bits, so they read as zero in releases 1.0 and 1.1.

Release 1.4 is the four-lane derivative of release 1.3 at 1.48 GHz. It has release 1.3's
registers, ``CLIP_HIGH`` and ``CLIP_LOW`` included, with the 1.48 GHz figures of the
table above (hclk from 190 to 493 MHz for the bound of all three clip bits, ``drst_n``
at least 43 ns), 64-bit sample ports, ``LANES`` = 4 in the ``ID`` register, and the
four-lane capture pairing of the specification with ``CAP_OFFSET`` from 8 to 191.

Releases 1.5 and 1.6 have release 1.1's ports, registers and figures. Release 1.7 is release
1.6 with parity on the table banks. It adds ``TBLTEST``, ``PARITYLOC`` and ``TABLE_PARITY`` (see
Table parity), and a table read of a failing word ends with ERROR. Its ports, the other
registers, ``ID`` (0x5A440801) and the 1.48 GHz figures of the table above are those of release
1.6, and ``CLIP_HIGH`` and ``CLIP_LOW`` read as zero.
