Integration notes
=================

``dpd`` is delivered as one hardened level with its own sign-off. You place it as a
macro in the channel and connect it as the interface specification describes. This
page describes release 1.1, which is release 1.0 with ECO 1 (the clipped-code event)
made on its routed database, and then what differs in releases 1.2 to 1.7. The figures
come from the sign-off and the own checks on the layouts of the clean sign-off run at
commit e374def. The port slacks are read with the same timer on release 1.1's final
layout, as the section "Port timing" says.

Apply and BLOCKS in every release
---------------------------------

Every release, 1.0 to 1.7, behaves as follows at the ports and registers:

- Apply finishes under any pattern of ``wave_hold``, however short and regular the held
  windows are. It also writes the banks in cycles with ``wave_valid`` low or correction
  disabled while ``wave_hold`` is low (interface specification, "Fitter and apply").
- ``BLOCKS`` reads 0 during a dclk reset, that is while ``DCLK_RESET`` reads 1, and for
  three hclk cycles after ``DCLK_RESET`` reads 0 (interface specification, Registers).

Every release was laid out again. Its netlist, timing views, SPEF, GDS and scan chain
list are new and must be taken together, never mixed with an earlier delivery. The LEF
does not change: releases 1.1, 1.2, 1.3, 1.5 and 1.6 keep release 1.0's outline and pins,
and releases 1.4 and 1.7 keep their own. Software needs no change.

What changed in release 1.1
---------------------------

- ``EVENTS`` bit 3, ``CODE_CLIPPED``, is set when a lane saturated a corrected code. It
  reads 1 within 10 hclk cycles of the clipped code reaching ``dac_data``, for any hclk from
  190 to 493 MHz at 1.48 GHz dclk (interface specification, "Clipped codes").
- No port, pin, pin position, outline or latency changed. The LEF of release 1.1 equals
  release 1.0's (an empty ``diff`` of the two ``dpd.lef`` files), so a chip floorplan made
  with release 1.0 stays valid.
- The timing views, the netlist, the SPEF and the scan chain list are new. Use release
  1.1's set together.
- Ten scan chains grew by the 19 new flops, and nine of them changed their end-to-end
  inversion (see Scan).

The 1.6 GHz grade (release 1.2)
-------------------------------

Release 1.2 is release 1.1's function implemented again with dclk at 1.6 GHz. It is a
drop-in for the 1.48 GHz part in the chip floorplan: the outline, every pin position and
the pin order are those of release 1.0, and its ``dpd.lef`` is the same file (an empty
``diff`` against release 1.0's). The registers and the software interface do not change.

What you change for the grade:

- the clocks: ``dclk`` at 1.6 GHz from the DAC divider and ``oclk`` at 640 MHz from the
  ADC, still exactly 2/5 of ``dclk``;
- the constraints: take ``dpd_func.sdc`` from the grade's views (one file, with the
  grade's periods) and its ``dpd_shift.sdc``;
- the views: the grade's Liberty (SS, TT and FF, at 625 ps), netlist, SPEF, GDS and scan
  chain list, used together;
- the dclk insertion delay that the sequencer's and the DAC's clocks are balanced to,
  because the tree was built again:

.. list-table:: dclk insertion delay of the grade from the pin, functional mode
   :header-rows: 1

   * - Corner
     - Mean
     - Latest sink
   * - SS
     - 303.4 ps
     - 318.7 ps
   * - TT
     - 224.3 ps
     - 238.1 ps
   * - FF
     - 179.7 ps
     - 193.0 ps

These are the own clock tree check's figures on the grade's layout of the clean sign-off
run at commit e374def. The grade's scan chains were stitched again (16 chains: thirteen
of 579 flops, one of 569 and two of 236, with 7 lockup latches), so take their order and
inversions from the grade's ``dpd_scan_chains.txt``.

What you need not change: the outline, the pins, the pin order, the register map,
the reset sequence in cycles, and the scan ports. The delay from the DAC through the ADC,
outside the block, must fit in about 14.3 ns for ``cap_offset`` to cover the loop (about
15.5 ns at 1.48 GHz), and the ``CODE_CLIPPED`` bound of 10 hclk cycles holds for an hclk
from 205 to 533 MHz (interface specification, "The 1.6 GHz grade").

The grade's layout also holds 146 spare cells in 12 groups (one in the band of each
lane, two in the centre column, two beside the AHB pins), each group tied low by its own
tie cell, so that a later functional change can be made in metal alone. They are named
``spare_GROUP_FUNCTION_N``.

``make LEVEL=grade1600 views`` writes the grade's views under ``build/grade1600/views/``.

Clip direction (release 1.3)
----------------------------

Release 1.3 is release 1.2 with ``EVENTS`` bit 4, ``CLIP_HIGH`` (a lane clipped a
corrected code to 16383), and bit 5, ``CLIP_LOW`` (a lane clipped one to 0). Each follows
the rules of bit 3 for the clips of its own direction, and bit 3 keeps its meaning, so
software written for release 1.1 runs unchanged (interface specification, "Clip
direction"). The 1.48 GHz part, releases 1.0 and 1.1, does not get the bits; they read
as zero there.

Release 1.3 is synthesized from release 1.2's sources with the clip-direction change and
laid out with the grade's settings on release 1.0's floorplan. It keeps release 1.2's
outline, pins and pin order, and its ``dpd.lef`` is the same file as release 1.2's (an
empty ``diff``, ``make LEVEL=eco2 compare_release``). Its cells and every mask
differ from release 1.2's, so a die that has taken release 1.2 needs a full mask set for
release 1.3. Release 1.3 is not offered as a metal-only change of release 1.2. The
scripts of that change stay in the tree and run at commit 68a4a2b.

What you change for release 1.3: the netlist, the timing views, the SPEF, the GDS and the
scan chain list, used together, the register description of ``EVENTS``, and the dclk
insertion delay that the sequencer's and the DAC's clocks are balanced to:

.. list-table:: dclk insertion delay of release 1.3 from the pin, functional mode
   :header-rows: 1

   * - Corner
     - Mean
     - Latest sink
   * - SS
     - 303.6 ps
     - 317.7 ps
   * - TT
     - 224.3 ps
     - 237.4 ps
   * - FF
     - 179.7 ps
     - 192.5 ps

These are the own clock tree check's figures on the layout of the clean sign-off run at
commit e374def. The 16 scan chains were stitched for this layout: thirteen of 579
flops, one of 573 and two of 241, with 7 lockup latches, and every chain inverts end to
end. Release 1.2's scan patterns do not serve release 1.3, so take the order and
inversions from release 1.3's ``dpd_scan_chains.txt``. The layout holds the grade's 146
spare cells in the same 12 groups, named ``spare_GROUP_FUNCTION_N`` and tied low by group.

``make LEVEL=eco2 views`` writes release 1.3's views under ``build/eco2/views/``.

The four-lane derivative (release 1.4)
--------------------------------------

Release 1.4 is release 1.3's function with ``LANES`` = 4, for a channel at half rate: four
samples per 1.48 GHz cycle (5.92 GS/s), the same fixed latency of 11 cycles, 8 table
macros and 4 accumulator macros, on an outline of its own. It is not a drop-in for the
eight-lane part. Tell the two apart by the ``LANES`` field of the ``ID`` register (bits
15:8 read 4, so ``ID`` reads 0x5A440401), by the width of the sample ports in the LEF and
netlist, and by the outline.

.. list-table:: Outline and pins of release 1.4
   :header-rows: 1

   * - Item
     - Release 1.4
     - Releases 1.0 to 1.3
   * - die
     - 166.70 x 76.95 um (12,827 um2)
     - 213.03 x 98.01 um
   * - ``wave_data``, ``dac_data``
     - 64 bits each, lane ``i`` in bits ``16i+15 .. 16i``
     - 128 bits each
   * - west pins (``wave_*``)
     - 66, on M6, 4.34 to 30.34 um above the die's south edge
     - 130
   * - east pins (``dac_*``, ``dclk``, ``drst_n``)
     - 67, on M6, in the same window
     - 131
   * - south pins (ADC, ``oclk``, ``orst_n``)
     - 59, on M5, over the centre column
     - 59
   * - north pins (AHB, ``hclk``, ``hresetn``, scan)
     - 130, on M5, over the centre column
     - 130
   * - supply pins
     - ``VDD`` and ``VSS`` on M9
     - the same

Every other port, the register map of release 1.3 (``CLIP_HIGH`` and ``CLIP_LOW``
included), the reset sequence, the clocks and the interface delays are as for the
1.48 GHz part. Capture pairs at four lanes as the specification's Capture section gives
it. ``CAP_OFFSET`` covers 8 to 191 samples (the same 48 dclk cycles), and an odd
``ADC_PICK`` can need an offset one less than an even pick, so calibrate with the pick in
use. The delay from the DAC through the ADC, outside the block, must fit in about
15.5 ns, as on the eight-lane part.

.. list-table:: dclk insertion delay of release 1.4 from the pin, functional mode
   :header-rows: 1

   * - Corner
     - Mean
     - Latest sink
   * - SS
     - 276.9 ps
     - 291.0 ps
   * - TT
     - 204.2 ps
     - 215.9 ps
   * - FF
     - 163.6 ps
     - 174.2 ps

These are the own clock tree check's figures on the layout of the clean sign-off run at
commit e374def. The 16 scan chains were stitched for this layout: chains 0 to 12 hold
355 flops, chain 13 352, and chains 14 and 15 241 each, with 7 lockup latches. Take the
order and inversions from release 1.4's ``dpd_scan_chains.txt``. The layout holds 168
spare cells in eight groups (one below each lane's banks, two in the centre column above
the accumulators, two beside the AHB pins), named ``spare_GROUP_FUNCTION_N`` and tied low
by group.

``make LEVEL=lane4 views`` writes release 1.4's views under ``build/lane4/views/``.

The low-power part (release 1.5)
--------------------------------

Release 1.5 is release 1.1's function implemented again with clock gates on the macros, on
the lanes' table bus registers and on a five-row store that carries each sample from stage 2
to stage 6. It replaces release 1.1 in the chip as it stands: the outline, every pin
position and the pin order are those of release 1.0, and its ``dpd.lef`` is the same file
(an empty ``diff`` against release 1.0's). The ports, the register map (without the
``CLIP_HIGH`` and ``CLIP_LOW`` bits of release 1.3), the latency of 11 cycles, the reset
sequence in cycles, the clocks and the interface delays are those of release 1.1, and its
timing views have the same pins and arcs.

Software cannot tell the two apart: ``ID`` reads 0x5A440801 on both. Tell them apart by the
delivered views. Release 1.5's netlist holds a clock gate beside every macro
(``u_lane[i].u_lane/u_even/u_gate/u_icg``, ``u_fitter/u_acc_k/u_read_gate/u_icg``) and the
delay store's rows (``u_lane[i].u_lane/u_row[k].value``), where release 1.1's holds
``u_lane[i].u_lane/code[k]`` registers. Keep its views together: its Liberty (SS, TT and FF),
netlist, SPEF, GDS, constraints and scan chain list.

What you change for release 1.5:

- the views, all of them, since the layout was built again;
- the dclk insertion delay that the sequencer's and the DAC's clocks are balanced to:

.. list-table:: dclk insertion delay of release 1.5 from the pin, functional mode
   :header-rows: 1

   * - Corner
     - Mean
     - Latest sink
   * - SS
     - 307.4 ps
     - 325.6 ps
   * - TT
     - 226.8 ps
     - 241.6 ps
   * - FF
     - 181.8 ps
     - 195.2 ps

- the scan patterns: the 16 chains were stitched for this layout (thirteen of 579 flops, one
  of 575 and two of 236, with 13 lockup latches, where the table bus registers and each store
  row form branches of their own); take the order and inversions from release 1.5's
  ``dpd_scan_chains.txt``. The store's row pointer finds a single row again within five lane
  edges after scan shift, so no reset is needed between scan and traffic for the store; the
  reset sequence of the Bring-up section still applies.

These are the own clock tree check's figures on the layout of the clean sign-off run at
commit e374def. The layout holds 232 spare cells and tie cells in 12 groups (one in the
band of each lane, two in the centre column, two beside the AHB pins), with the mix of release
1.4: buffers, an XNOR, an XOR and a five-input OR in every group, and flops in every group,
six in the centre and five by the AHB pins. They are named ``spare_GROUP_FUNCTION_N`` and tied
low by group.

Power. The sign-off figure on the sustained workload run at TT is 105.6 mW (release 1.1:
160.1 mW), with the specification's macro estimates. That run spends four fifths of its time
in start-up with the table being loaded under ``wave_hold``, where the table banks are now
clocked only when accessed. Under sustained traffic, where every sample reads both banks,
release 1.5 draws 6.7 mW less than release 1.1 by the same views (178.7 mW against 185.4 mW
with the estimates; standard cells 45.3 mW against 48.7 mW). Budget the chassis with the
sustained figure.

``make LEVEL=lp views`` writes release 1.5's views under ``build/lp/views/``.

The low-power part at full load (release 1.6)
---------------------------------------------

Release 1.6 is release 1.5 implemented again for lower power under sustained traffic. It
replaces release 1.1 or 1.5 in the chip as it stands: the outline, every pin position and the
pin order are those of release 1.0, and its ``dpd.lef`` is the same file. The ports, the
register map, the latency of 11 cycles, the reset sequence in cycles, the clocks and the
interface delays are release 1.1's, and its timing views have the same pins and arcs.

Software cannot tell it from releases 1.1 and 1.5: ``ID`` reads 0x5A440801 on all three. Tell
them apart by the delivered views. Release 1.6's netlist holds the clock gates
``u_capture/u_delay/g_slot[s].u_gate/u_icg`` (20), ``u_capture/u_delay/u_hold_gate/u_icg``,
``u_capture/u_pairs/g_entry[k].u_gate/u_icg`` (2), ``u_bus/u_field_gate/u_icg``,
``u_bus/u_word_gate/u_icg`` and ``u_fitter/u_divider/u_step_gate/u_icg``, which neither earlier
release has, and its store rows are 27 bits wide. Keep its views together: its Liberty (SS, TT
and FF), netlist, SPEF, GDS, constraints and scan chain list.

What you change for release 1.6:

- the views, all of them, since the layout was built again;
- the dclk insertion delay that the sequencer's and the DAC's clocks are balanced to:

.. list-table:: dclk insertion delay of release 1.6 from the pin, functional mode
   :header-rows: 1

   * - Corner
     - Mean
     - Latest sink
   * - SS
     - 303.6 ps
     - 320.6 ps
   * - TT
     - 222.8 ps
     - 237.8 ps
   * - FF
     - 177.9 ps
     - 191.9 ps

- the scan patterns: the 16 chains were stitched for this layout (thirteen of 585 flops, one of
  577 and two of 236, with 13 lockup latches); take the order and inversions from release 1.6's
  ``dpd_scan_chains.txt``. The store's row pointer finds a single row again within five lane
  edges after scan shift without a reset, as the own check ``scan_exit`` shows on the netlist
  for every value of the pointer.

These are the own clock tree check's figures on the layout of the clean sign-off run at commit
e374def. The dclk skew is larger than release 1.5's (39.4 ps at SS against 36.4 ps, limit
60 ps), because the tree is built to a slower edge with fewer buffers. The spare and tie cells
are release 1.5's: 232 in 12 groups, named ``spare_GROUP_FUNCTION_N`` and tied low by group.

Power. Over the workload run's window of sustained traffic, where every sample reads both banks,
sign-off gives 176.1 mW at TT with the specification's macro estimates (release 1.5: 178.7 mW,
release 1.1: 185.4 mW), of which 42.7 mW in standard cells. The whole workload run, with its
start-up, was not measured on this layout. Budget the chassis with the window's figure.
The static drop at that activity is 2.33% on the worst rail.

``make LEVEL=lp2 views`` writes release 1.6's views under ``build/lp2/views/``.

Parity-protected tables (release 1.7)
-------------------------------------

Release 1.7 is release 1.6 with an even-parity bit beside each node of the table banks. A node
corrupted in a bank is reported in ``EVENTS`` and ``PARITYLOC``, and a sample that would read it
passes to the DAC uncorrected rather than with a wrong correction. The ports and their names,
the latency of 11 cycles, the reset sequence in cycles, the clocks and the interface delays are
release 1.6's. The banks are the kit's 256 x 34 macros, 0.57 um wider than release 1.6's, so the
block has an outline and an abstract of its own.

Tell it from release 1.6 by software: a read of ``PARITYLOC`` (0x044) ends with OKAY on release
1.7 and with ERROR on every earlier release. ``ID`` reads 0x5A440801 on both.

What you change for release 1.7:

- the floorplan: the block is 218.052 x 100.170 um (release 1.6: 213.03 x 98.01 um). Every pin
  keeps its edge and its order along the edge from release 1.0, but the positions are new; take
  them from release 1.7's ``dpd.lef``. The supply pins on M9 stand at a pitch of 20.8 um, eleven
  pairs across the block (release 1.6: ten at 21.6 um).
- the views, all of them;
- the dclk insertion delay that the sequencer's and the DAC's clocks are balanced to:

.. list-table:: dclk insertion delay of release 1.7 from the pin, functional mode
   :header-rows: 1

   * - Corner
     - Mean
     - Latest sink
   * - SS
     - 320.2 ps
     - 335.8 ps
   * - TT
     - 235.5 ps
     - 248.8 ps
   * - FF
     - 188.7 ps
     - 201.4 ps

- the scan patterns: the chains were stitched for this layout (thirteen of 614 flops, one of 607,
  one of 250 and one of 249, with 13 lockup latches); take the order and inversions from release
  1.7's ``dpd_scan_chains.txt``. The new registers of the parity logic are on the chains like every
  other flop.
- the software, for the two registers and the event below.

These are the own clock tree check's figures on the layout of the clean sign-off run at commit
e374def. The dclk skew is 54.4 ps at SS (limit 60 ps). The spare and tie cells are release
1.6's mix: 232 in 12 groups, named ``spare_GROUP_FUNCTION_N`` and tied low by group.

The tables hold no defined content after power-up, and scan shift writes the banks with what
the chains hold, so about three words in four fail their check until they are loaded. Load every
word of both banks before you enable correction, after power-up and after every scan test. A dclk
reset keeps the tables, but an apply cut by it leaves a partial update, as in earlier releases.

To find and repair a failing word:

1. Read ``EVENTS``. ``TABLE_PARITY`` (bit 6) set means that a read failed since you last cleared it.
2. Read ``PARITYLOC``. ``SOURCE`` tells which reader met the word (1 a lane, 2 an AHB table read, 3
   apply), ``LANE`` which lane, and the word lies at table offset ``0x800 + (PARITYLOC & 0x7FC)``.
3. With ``wave_hold`` high, write the word again from your own copy of the table. A word
   ``(r, c)`` can also be rebuilt from the bank: node ``(r, c)`` is the high half of word ``c-1``
   and node ``(r, c+1)`` the low half of word ``c+1`` of the same bank, except for column 0,
   whose low node has no other copy. A table write goes to every replica with true parity, so it
   also repairs a word that failed in one lane only.
4. Write 0x40 to ``EVENTS``. If the bit reads set again, another word fails; go back to step 2.

While a failing word is read by the lanes, the fitter drops every block and applies none, and
the samples that read the word pass uncorrected. A failing word met by apply is left as it was,
the rest of the block is applied, and ``BLOCK_DONE`` is set as usual.

To see the checks work, set ``PARITY_INVERT`` (``TBLTEST`` bit 0), write one word, and clear the
bit. The word then fails in every replica: samples that read it pass uncorrected, an AHB read of
it ends with ERROR, and ``PARITYLOC`` names it. Write it again to repair it.

Power. Over the workload run's window of sustained traffic sign-off gives 181.0 mW at TT
with the specification's macro estimates (3.19 mW for each 256 x 34 bank), against 176.1 mW for
release 1.6. Its standard cells draw 44.5 mW against release 1.6's 42.7 mW, mostly in the lanes,
whose checkers clock with every sample, and in the clock tree that drives them. The static drop at
that activity is
2.42% on the worst rail.

``make LEVEL=parity views`` writes release 1.7's views under ``build/parity/views/``.

Views
-----

``make LEVEL=eco1 views`` writes release 1.1's hand-off views under ``build/eco1/views/``
from its signed-off layout (``make views`` writes release 1.0's under ``build/flow/views/``).

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``dpd.gds``
     - layout, with the table and accumulator macros as the kit's abstracts
   * - ``dpd.lef``
     - abstract for placement and routing at the chip level
   * - ``dpd_SS.lib``, ``dpd_TT.lib``, ``dpd_FF.lib``
     - timing views of the functional mode, each written in a session of its own corner
   * - ``dpd.v``
     - final netlist with the scan chains stitched
   * - ``dpd_scan_chains.txt``
     - order, lockup latches and inversion of each scan chain
   * - ``dpd_SS.spef``, ``dpd_TT.spef``, ``dpd_FF.spef``
     - parasitics of the block for flat timing of the chip
   * - ``dpd_func.sdc``, ``dpd_shift.sdc``
     - the block's own constraints in functional and scan shift mode

The two SDC files are the ones the block was signed off with. They set the port
budgets against the block's own mean clock arrival, through a procedure of the
sign-off installation, so they serve for flat timing of the block and as a record of
its budgets, not as chip constraints.

No timing view of scan shift mode is given. A timing view holds one mode, and shift
mode changes the clock of every register to ``sclk`` through the root muxes. Shift runs
at up to 100 MHz with 2 ns tester budgets at every port, and the block met it at
sign-off with the netlist and parasitics that are delivered, so time shift mode flat
with ``dpd.v``, the SPEF of each corner and ``dpd_shift.sdc``.

Abstract
--------

The block is 213.03 um by 98.01 um, with its long side east-west.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``wave_data``, ``wave_valid``, ``wave_hold``
     - west
     - M6
   * - ``dac_data``, ``dac_valid``, ``dclk``, ``drst_n``
     - east
     - M6
   * - ``adc_data``, ``adc_valid``, ``oclk``, ``orst_n``
     - south
     - M5
   * - AHB, ``hclk``, ``hresetn``, ``sclk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5
   * - ``VDD``, ``VSS``
     - over the block
     - M9

The west and east pins stand at a pitch of 0.128 um between 45.3 um and 62.0 um above
the south edge, within a window of 26 um over the band between the two macro rows.
The north pins lie between 85.8 um and 125.4 um from the west edge, and the south pins
between 85.8 um and 91.4 um.

Each supply has 10 pins on M9, 1.6 um wide at a pitch of 21.6 um, running north-south
over the whole core. Strap your grid to them on M9. The abstract blocks M1 to M7 over
the whole block and M8 along the block's ten east-west grid straps, each 1.6 um wide.
Between those straps M8 is free, and M9 is free between the supply pins, so you can
route over the block there.

Timing views
------------

Each view is written from the functional constraints with only its own corner's
libraries loaded, because with several corners in one session every arc takes the
slow clock-to-output, which hides hold misses at the chip level. The constraints are
taken without the driving cell on the inputs, because OpenROAD's model writer counts
the clock port's driving cell into every arc (about 25 ps on this kit).

The views carry the block's 5% on-chip variation. The model writer derates the setup
and hold checks at the ports itself, and the flow scales the clock-to-output tables by
the late and early derates afterwards, because the writer leaves them at their nominal
delay. Exclude the block's instance from your own derates (``set_timing_derate`` of 1.0
on the instance), or it is derated twice. The clock-tree paths of the clock pins are
given at nominal delay.

The parasitics are the flow's own extraction of the final layout, and the timing views
are written on them. This extraction is the one sign-off timed, net by net. The kit has
one set of extraction rules for every corner, so the three SPEF files hold the same
values.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check_views`` compares each corner's timing view with the block's own flat
timing at its ports. For every input of the waveform, ADC and AHB interfaces it
compares the setup and hold time, and for every DAC and AHB output the latest and
the earliest clock-to-output. Both sides are timed by the same timer with the view's
own parasitics, zero input slew, the 5 fF output load of the constraints, and the same
clocks, uncertainty and mode.

The check fails where the view reads a port better than the block by more than 2 ps
(optimistic), or worse by more than 25 ps (pessimistic).

- An optimistic arc moves your slack the wrong way, and none of your own margins is
  meant for it. With the same timer on both sides, only table interpolation and the
  rounding of the written tables remain, which came to at most 0.6 ps. The limit of
  2 ps stays under the 5 ps hold margin that the flow keeps on every path.
- A pessimistic arc costs margin but cannot hide a failure. The model writer leaves
  out path exceptions with ``-through`` or ``-to``, which can only make arcs tighter,
  and the largest pessimism (10.0 ps, hold of ``hwdata[14]`` at SS) is on an AHB input
  whose hold check the view makes stricter than the block. The limit of 25 ps admits it.

``make check_views_fault`` takes 30 ps off the clock-to-output tables of ``dac_data[0]``
in a copy of the SS view and expects the check to fail on that arc. It does, on the
latest clock-to-output, with the view 30.2 ps faster than the block.

.. list-table:: View against flat timing at the ports, largest differences over 804 arcs
   :header-rows: 1

   * - Corner
     - Most optimistic
     - Most pessimistic
     - Where
   * - SS
     - 0.6 ps
     - 10.0 ps
     - ``hwdata[14]`` hold
   * - TT
     - 0.3 ps
     - 9.1 ps
     - ``hwdata[14]`` hold
   * - FF
     - 0.2 ps
     - 7.4 ps
     - ``hwdata[14]`` hold

Port timing
-----------

The port budgets of the specification are set against the mean arrival of the block's
own clock at its registers (dclk for the waveform and DAC ports, hclk for AHB), except
the ADC word, which is timed against the ``oclk`` pin because the ADC forwards oclk beside
its data. The slacks are the worst of each interface over the three corners in
functional mode, read with the same timer on the final layout's extraction of each corner,
without sign-off's 5% of on-chip variation (sign-off's own worst figures lie within 1 ps of
them).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Setup slack
     - Hold slack
   * - ``wave_*`` in
     - input delay 340 ps max, 60 ps min
     - 72.7 ps (SS)
     - 81.4 ps (FF)
   * - ``dac_*`` out
     - output delay 270 ps, DAC hold 40 ps
     - 133.6 ps (SS)
     - 36.1 ps (FF)
   * - ``adc_*`` in
     - input delay 760 ps max, 150 ps min
     - 871.0 ps (SS)
     - 81.3 ps (SS)
   * - AHB in
     - input delay 1.375 ns max, 0 min
     - 381.3 ps (SS)
     - 13.5 ps (FF)
   * - AHB out
     - output delay 1.375 ns max, 0 min
     - 765.9 ps (SS)
     - 108.5 ps (FF)

``hresetn`` has 944.3 ps of recovery slack (SS) and 15.9 ps of removal slack (FF).
``drst_n`` and ``orst_n`` are bounded to one dclk period and have no port budget.

Clocks
------

``dclk`` must come from the DAC clock divider with the DAC's own clock, because the
DAC samples the output on the same edge. Because the waveform and DAC budgets are
set against the block's mean dclk arrival, balance the sequencer's and the DAC's clocks
so that they reach their registers at the arrival at the ``dclk`` pin plus the block's
mean insertion delay of each corner.

.. list-table:: dclk insertion delay from the pin, functional mode
   :header-rows: 1

   * - Corner
     - Mean
     - Latest sink
   * - SS
     - 298.3 ps
     - 314.7 ps
   * - TT
     - 220.7 ps
     - 234.4 ps
   * - FF
     - 177.3 ps
     - 189.7 ps

These are the own clock tree check's figures, taken over the 8,120 registers and 16
macro clock pins of dclk. Within the block, the skew is 23.5 ps on dclk and 15.0 ps on
fclk (SS). The timing views give the ``dclk`` pin's earliest and latest clock-tree path,
which a clock tree tool can take as the pin's insertion delay.

``oclk`` is forwarded by the observation ADC and must be exactly 2/5 of the dclk
frequency, from the same reference. Its phase is free. The capture FIFO is read two
words in every five dclk cycles, exactly the write rate, and at each read the block
checks the FIFO level. If oclk is lost, drifts or is not exactly 2/5 of dclk, the level
leaves its window of 2 to 6 words, and capture flushes, aligns again and sets the sticky
flag ``CAP_REALIGNED``. Every alignment also sets ``CAP_STALE``, and no pair reaches the
fitter until software has measured the loop delay again and committed. A block in
accumulation waits for pairs meanwhile, and the tables keep their values. An oclk that
is off by a steady amount therefore makes capture realign again and again, and the
fitter never finishes a block (specification, section "Capture").

``hclk`` is independent. ``sclk`` is used in scan shift only.

Resets
------

The three resets are asynchronous at the pins. Each is asserted at once inside and
released through two flip-flops of its domain. The functional flip-flops have
synchronous resets, so keep ``dclk``, ``oclk`` and ``hclk`` running while a reset is low,
and hold each reset for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``drst_n``
     - 64 dclk cycles
   * - ``orst_n``
     - 16 oclk cycles
   * - ``hresetn``
     - 16 hclk cycles

Count rising edges of the domain's clock from the fall of the reset pin on entry and
from its rise on exit, edge 1 being the first edge after it. A pin edge within the
setup time of a clock edge counts from the next one.

- On entry, the registers on free branches are reset at edge 1, so ``dac_valid`` is low
  and ``dac_data`` zero after the first dclk edge. From edge 2 the domain's clock gates
  are forced open and the registers behind them are reset. For ``drst_n`` the divider
  shuts at edge 2, so fclk rises at most once more and then stays low.
- On exit, each domain leaves reset after edge 2 and takes its first transfer on
  edge 3 (a word on ``wave_*`` after ``drst_n``, an AHB address phase after ``hresetn``).
  Its clock gates are forced open for the last time on edge 3, one edge after the
  domain has left reset, and follow their enables from edge 4. After ``drst_n``, fclk
  restarts on dclk edge 4, the fclk domain leaves reset after dclk edge 6, and the
  fitter runs from edge 8. After ``orst_n``, the FIFO takes ADC words again from oclk
  edge 4, once the capture enable has passed its synchronizer, and capture aligns
  again.

The forced clock gates follow a registered copy of each reset, which is why they lag
the reset by one edge on both sides (specification, section "Resets"). The sequence at
the ports, edge by edge, the reasons for the minimum lengths and the rules for a reset
of one domain alone are in the interface specification, section "Resets".

After power-up, or after any ``drst_n``, load both table banks through the AHB table
window with ``wave_hold`` high, then commit with ``CORR_EN`` set.

Bring-up
--------

1. Release the resets. Write ``CTRL`` with ``CAP_EN`` set and commit.
2. Wait for ``CAP_RUN``. Send a code sequence in which each code identifies its
   sample, arm ``SNAP``, read it, and set ``CAP_OFFSET`` from the distance between
   the ADC sample and the paired code. Commit.
3. Load the tables, set ``CORR_EN``, ``FIT_EN``, ``BLOCK_LOG``, ``MU``, ``FLOOR`` and
   ``STEPMAX``, and commit.
4. Give the fitter hold windows (``wave_hold`` high) for its apply. ``BLOCK_DONE``
   and ``BLOCKS`` show each applied block.

If ``CAP_REALIGNED`` is set, repeat step 2, because the mapping from ADC words to
samples may have moved.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high, every root mux selects ``sclk``,
every branch clock gate is held open, and the reset synchronizer outputs are held
inactive. Clock ``sclk`` at up to 100 MHz. Sixteen chains run from ``scan_in[k]`` to
``scan_out[k]``, with a lockup latch wherever a chain passes from one clock tree to the
next. In functional use, tie ``scan_mode`` and ``scan_en`` low.

.. list-table:: Scan chains of release 1.1
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Inverts end to end
   * - 1, 4, 8
     - 578 each
     - none
     - no
   * - 0, 2, 3, 5, 6, 7, 9
     - 579 each
     - none
     - yes
   * - 10
     - 579
     - 1
     - yes
   * - 11
     - 578
     - 1
     - no
   * - 12
     - 584
     - 1
     - no
   * - 13
     - 568
     - 1
     - no
   * - 14
     - 234
     - 2
     - no
   * - 15
     - 238
     - 1
     - no

``dpd_scan_chains.txt`` lists every flop and latch in shift order, with the inversion at
its input.

The root muxes are AND-OR cells and are not glitch-free. A change of ``scan_mode``
while either input of a mux is high cuts that pulse short or adds one, so ``scan_mode``
may change only while both inputs of every root mux are low (specification, section
"Clocks, gating and scan"). Never stop a clock high.

1. To enter shift mode, stop ``dclk``, ``oclk`` and ``hclk`` low (fclk then stays low)
   and hold ``sclk`` low. Raise ``scan_mode`` and ``scan_en``, then start ``sclk``.
2. To leave it, stop ``sclk`` low, lower ``scan_en`` and ``scan_mode``, then start the
   functional clocks.

Power
-----

``VDD`` and ``VSS`` are the only supplies. The static IR drop was 2.29% on VDD and 2.37%
on VSS against a limit of 3% (sign-off ``ir``), with each supply fed at its
10 pins on M9. The macro power in that analysis comes from the macros' typical Liberty
at the workload's activity and from the specification's estimates (3 mW per table
macro, 1.5 mW per accumulator macro). It came to about 7.1 mW on each of the 16 table
macros and 2.5 mW on each of the 4 accumulator macros.

.. list-table:: Measured figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Hold-fixing cells
     - 3.39% of standard-cell area (243.4 of 7,181.2 um2)
     - own check ``hold_cells``
   * - Idle over full-load standard-cell power
     - 3.0% (1.457 of 48.510 mW, TT)
     - own check ``idle_power``
   * - SLVT cells
     - 4.6% of instances
     - own check ``slvt_share``
   * - Total power, workload test
     - 160.1 mW (TT)
     - sign-off ``power``

Estimates
---------

The table and accumulator macros have a typical timing view only, derated by 10% at
every corner. Every figure that passes through a macro therefore rests on that view
and is an estimate: the internal setup and hold slack of macro paths, the block's power
and its IR drop. The port arcs and clock insertion delays on this page do not pass
through a macro.
