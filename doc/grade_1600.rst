Release 1.2: the 1.6 GHz grade
==============================

Release 1.2 is a faster grade of the same block. It carries the function of release
1.1 (the released RTL with the clipped-code change) and its testbench unchanged, and
runs dclk at 1.6 GHz, so each channel passes eight samples per cycle at 12.8 GS/s. It
fits the chip in place of the 1.48 GHz part: the outline, the pins and their order are
those of release 1.0, and its abstract (LEF) is the same file.

Nothing changes at the registers, and the latency stays 11 dclk cycles and fixed. What
changes is the clocks, the constraints, the layout, which is implemented again at the
new period, and a set of spare cells for the next change.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.48 GHz part
     - 1.6 GHz grade
     - Relation
   * - dclk
     - 675.7 ps
     - 625.0 ps
     - main
   * - fclk
     - 1351.4 ps (740 MHz)
     - 1250.0 ps (800 MHz)
     - dclk / 2, timed both ways with dclk
   * - oclk
     - 1689.2 ps (592 MHz)
     - 1562.5 ps (640 MHz)
     - 2/5 of dclk, timed as asynchronous
   * - hclk
     - 2500 ps
     - 2500 ps
     - asynchronous
   * - sclk
     - 10 ns
     - 10 ns
     - scan shift only

The ADC is clocked from the same reference as the DAC, and the capture unit reads the
FIFO on a fixed schedule of two words in five dclk cycles, so oclk moves with dclk. The
grade's limits give oclk as the 592 MHz of the 1.48 GHz part. Because an oclk of 592 MHz
with a dclk of 1.6 GHz would empty the FIFO and realign capture without end, the grade's
constraints time oclk at 1562.5 ps, which is stricter than that limit, and the
testbench, which derives oclk from dclk, runs it there.

The interface delays keep their picosecond values (waveform in 340 ps and 60 ps, DAC
out 270 ps with 40 ps of hold, ADC 760 ps and 150 ps against the oclk pin, AHB
1375 ps), because the sequencer's launch and the DAC core's capture do not shrink with
the period.

Stage budget
------------

The terms are those of the specification's budget at 675.7 ps. The specification divides
what the clock terms leave by 1.10, for the 5% late derate on the data and 5% of margin,
and gets its 425 ps that way.

.. list-table::
   :header-rows: 1

   * - Term
     - 1.48 GHz
     - 1.6 GHz
   * - dclk period
     - 675.7 ps
     - 625.0 ps
   * - setup uncertainty
     - 20 ps
     - 20 ps
   * - skew between branches
     - 60 ps
     - 60 ps
   * - clock OCV (2 x 5% of 380 ps of insertion)
     - 38 ps
     - 38 ps
   * - scan flop clock-to-output and setup
     - 90 ps
     - 90 ps
   * - left for logic and wire
     - 467.7 ps
     - 417.0 ps
   * - logic and wire (divided by 1.10)
     - 425 ps
     - 379 ps

A dclk stage of the grade therefore holds about 379 ps of logic and wire. The macro read
(218 ps typical, 240 ps with the 10% derate) still fits the stage of edge n+4, with about
139 ps left for the read-data wire, the odd-row swap and the corner flop's setup; the
address wire and the macro's setup belong to the stage before it. The multiplies keep
two stages each, and the cross-die transport keeps the first and last stages.

The 90 ps flop term holds for a flop with a light load. A flop that drives a multiplier's
recoding (about 20 fF) takes about 127 ps from clock to output and 33 ps of setup, about
160 ps in all, which would leave a 379 ps stage about 48 ps short if the clock terms were
all spent. The clock tree keeps the real skew between related flops far below 60 ps
(about 16 ps on the worst lane stage once the common clock path is credited), which pays
for the heavier flop. The path reading after every clock-tree change checks that this
holds.

An fclk stage holds (1250 - 208) / 1.10 = 947 ps. The fitter's weight-times-error multiply
takes one fclk stage and is the longest logic of the block (about 980 ps in the 1.1
layout, which is why it fails there).

Path reading of release 1.1 at 625 ps
-------------------------------------

The routed database of release 1.1 was timed at 625 ps on its own extraction, one
corner to a session, with the grade's constraints (``scripts/report_paths.tcl``, run
on the 1.1 final layout at SS for setup and at FF for hold). At SS, 342 endpoints fail,
with a worst slack of -57.0 ps and a total of -3.70 ns. At FF no hold path fails (worst
+10.5 ps), since hold does not depend on the period outside the 2:1 paths, whose
launch and capture edges coincide in both grades.

.. list-table:: Failing setup endpoints of release 1.1 at 625 ps, SS
   :header-rows: 1

   * - Unit and stage
     - Endpoints
     - Worst
     - Cells on the worst path
   * - fitter, weight times error (fclk)
     - 4
     - -57.0 ps
     - 28 (11 RVT, 14 LVT, 3 SLVT); 1237 ps from clock to D, and 17.8 ps of net clock skew
   * - lane, final add and saturation (edge n+9)
     - 28
     - -38.1 ps
     - 17 (3 RVT, 8 LVT, 6 SLVT), lane 0
   * - lane, differences after the macro read (edge n+5)
     - 29
     - -32.0 ps
     - 16 (3 RVT, 10 LVT, 3 SLVT), lane 3
   * - lane, ``fr x C`` compress (edge n+8)
     - 226
     - -29.5 ps
     - 10 to 14, mostly RVT, lanes 4 and 7
   * - lane, first multiply stages (edges n+6 and n+7)
     - 21
     - -15.7 ps
     - 
   * - capture, pair snapshot and FIFO read
     - 25
     - -23.6 ps
     - 17 (3 RVT, 7 LVT, 7 SLVT)
   * - reset copies into the FIFO synchronizer and the table bus
     - 9
     - -20.1 ps
     - 

Other classes at 625 ps, SS: the table read +132.6 ps and the table inputs +117.0 ps,
the accumulator read +102.5 ps and its inputs +63.1 ps, the commit bus +264.8 ps, the
waveform input registers +6.4 ps (340 ps of input delay in a 625 ps period), and the
DAC outputs +56.8 ps. At FF the table inputs hold by +16.3 ps, the accumulator inputs by
+20.2 ps, the dclk-to-fclk paths by +18.8 ps, the fclk-to-dclk paths by +45.9 ps, the
waveform inputs by +79.9 ps and the DAC outputs by +40.9 ps against the DAC's 40 ps.

The failures are spread over every lane stage that holds a multiply or an adder, and
over capture and the fitter. None is a stage that needs more logic than a 625 ps cycle
holds: the worst lane stage misses by 38 ps with 6 of its 17 cells already SLVT, which
is what a netlist mapped and repaired for 675.7 ps looks like at 625 ps.

Implementation choice
---------------------

Two ways were open: a timing ECO on the routed database of release 1.1 (Vt swaps and
sizing with the start cells locked, then incremental routing), or a new implementation
of the 1.1 RTL at 625 ps from the same floorplan, pin and grid scripts. The grade is a new
implementation, for these reasons:

- 342 endpoints in 30 register groups fail, across all eight lanes, capture and the
  fitter. With the placement locked, each needs swaps on paths that are already partly
  SLVT, and the resized cells have no room to grow in a band that the 1.0 run already
  filled.
- The fitter's worst path is a multiply of 1237 ps in one fclk stage, mapped for 1351 ps.
  Vt swaps on 28 cells in series with the placement locked would have to find 57 ps on
  a path that is already a third SLVT in places, while synthesis at the new period can
  restructure it.
- The grade must carry spare cells spread over the lanes, the centre and the AHB block.
  A new placement gives them their sites from the start, instead of squeezing them
  into the fill of a routed block.
- The grade has no routed layout of its own to keep. The drop-in needs the outline, the
  pins and the pin order, and the floorplan script keeps those when it is given the
  core size and centre column of release 1.0 and places each pin exactly as release
  1.0's floorplan does. The LEF of the grade is compared with 1.0's by diff.
- Synthesis, placement, tree and routing take a few minutes on this machine at this
  size, so a whole implementation costs no more than an incremental route.

The risk of the choice is hold. A new tree and new repair change every hold path, and
the SLVT cells that setup needs are faster at FF too. The flow's hold repair keeps its
margin, and the sign-off times hold at SS, TT and FF in both modes.

Release 1.0 and 1.1 stay buildable. The constraints and the flow take the period from a
variable that only the grade sets, so release 1.0 rebuilds to the same final DEF, and
release 1.1's ECO runs on it as before.

Spare cells
-----------

The grade's next functional change should need metal only. The spare cells follow
what the 1.1 ECO added: 81 cells, of which 19 flops (one in each lane and 11 in the
centre and the AHB block), 29 inverters, 11 AND-OR cells and the wide gates of the read
mux and the pacing logic (two OR5, an AND4, an OA331 and three AO332). About 24 of them
sat in the lane columns, 31 in the centre column and 26 beside the AHB block.

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Cells
     - Count
   * - ``spare_lane0`` to ``spare_lane7``
     - the band of each lane column
     - 2 scan flops, 2 INVx2, 2 AO21, 1 NAND2, 1 NOR2
     - 8 x 8 = 64
   * - ``spare_centre_west``, ``spare_centre_east``
     - the band of the centre column, at a third and two thirds of its width
     - 4 scan flops, 7 INVx1, 3 AND3, 2 AO21, AO32, AO332, OA331, OR5, AND4, OR3, AND2, OR2,
       XNOR2, AO221
     - 2 x 26 = 52
   * - ``spare_ahb_west``, ``spare_ahb_east``
     - 6 um inside the north edge of the centre column, beside the AHB pins
     - 3 scan flops, 4 INVx1, 2 AO21, 2 AO332, NAND2, NOR2, AND2, OR3
     - 2 x 15 = 30

Each lane group holds twice the lane's share of the 1.1 change, and the centre and AHB
groups together about 1.4 times theirs, with every kind of cell that the change used
there, so 146 cells in all (1.8 times the 1.1 patch), about 22 um2 with the ties. Every
cell is RVT, and every input, clock pins included, is tied low by the group's own tie
cell (``spare_GROUP_tie``, net ``spare_GROUP_low``). The cells and the tie nets are marked
do-not-touch, so timing repair neither sizes nor removes them, and legalization places
them at the free sites nearest their group's centre. A cell is named
``spare_GROUP_FUNCTION_N`` (for example ``spare_lane3_AO21x1_2``), so a later ECO's
``[frozen]`` table can list the cells that it uses with ``spare_*``.

The spare flops are in no chain and their clocks are tied low, so the scan shift check
leaves them out by name. A change that uses one connects its clock to the nearest leaf
of its branch and stitches it into a chain of that branch in metal, as ECO 1 did with
its new flops. The 1.1 lane flag used LVT cells at the lane's last stage; a spare in
that place is RVT, which costs a few picoseconds that the change must check.

Estimates
---------

SLVT share. Release 1.1 has 4.9% SLVT at 675.7 ps with 12.6 ps of setup slack. At 625 ps
the flow must find about 50 ps more in the same stages. If repair bought all of it with
SLVT in those stages, the share would at most double, to about 10%, under the limit of
25%. Synthesis at 625 ps also maps the adders for the shorter cycle, so less is expected.

Hold-cell area. Release 1.1 has 3.44% of standard-cell area in hold cells. The 2:1 paths,
the macro inputs and the DAC port do not change with the period, and faster data cells
add hold misses, so about 4 to 5% is expected, under the limit of 7%.

Power. Dynamic power scales with the clock. Release 1.1 gave 160.2 mW at TT on the
workload, so the grade should give about 160.2 x 1.6 / 1.48 = 173 mW, plus a few mW of
leakage for the extra SLVT cells. The idle ratio stays about 3%, since the same
branches stop. The drop analysis takes the macro estimates scaled to 1.6 GHz (3.25 mW
for a table macro and 1.65 mW for an accumulator macro).

Capture range. ``cap_offset`` spans up to 383 samples of loop delay, counted from the
input register: 29.9 ns at 12.8 GS/s, against 32.4 ns at 11.84 GS/s. The block's own
share of that loop (the 11-cycle pipeline, the FIFO and its alignment) is about 200
samples, as the bench's capture run calibrates ``cap_offset`` to 260 to 264 with 64
samples of delay outside the block. The delay outside the block, from the DAC through
the ADC, must therefore fit in about (383 - 200) / 12.8 = 14.3 ns at 1.6 GHz, against
15.5 ns at 1.48 GHz, less the eight samples by which an alignment can move.

Clipped-code pacing. The clip toggle flips at most once in 16 dclk cycles, which is
10.0 ns at 1.6 GHz (10.8 ns at 1.48 GHz). The synchronizer sees every change for any
hclk of 205 MHz or more. The bound of 10 hclk cycles from the clipped code to a read of
``CODE_CLIPPED`` also needs the 15 dclk cycles of hold-off and the five hclk edges that
follow to fit in 10 hclk cycles: 9.375 ns + 5 T <= 10 T, so hclk at most 533 MHz at the
grade (493 MHz at 1.48 GHz). At 400 MHz both hold.

Resets. The minimum lengths are counted in cycles and stay as they are. The dclk reset
of 64 cycles lasts 40 ns, still longer than the 10 ns that hclk needs to see it and drop
its requests.

Solve. A solve takes at most 23,556 fclk cycles, which is 29.4 us at 800 MHz (32 us at
740 MHz).

Building and checking
---------------------

``make LEVEL=grade1600`` builds the grade in ``build/grade1600`` from a copy of the
sources with release 1.1's patches applied. Its constraints are
``constraints/func_1600.sdc``, which sets the periods and reads the constraints of the
1.48 GHz part, and ``constraints/shift.sdc``. Its settings (``grade1600/settings.tcl``)
give the released core size, the released pin shapes and the spare cells. Its sign-off
configuration is ``signoff/dpd_1600.toml`` with the grade's locked limits. ``make
signoff`` builds and signs off release 1.0, then release 1.1, then the grade, with the
own checks, the floorplan check and the views check on each.

The views are those of the other releases: GDS, LEF, Liberty for SS, TT and FF at
625 ps (each written in a session of its own), netlist, SPEF and both SDCs. The
functional SDC of the views is one file, the grade's periods followed by the released
constraints.
