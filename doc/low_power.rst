Release 1.5: the 1.48 GHz part at lower power
=============================================

Release 1.5 is release 1.1 implemented again for lower power. It carries release 1.1's
function (the released RTL with the clipped-code event, without the clip-direction bits of
release 1.3), runs dclk at 1.48 GHz, and fits the chip in place of release 1.1: the outline,
the pins and their order are those of release 1.0, and its abstract (LEF) is the same file.
What is seen at the ports and registers is unchanged, the latency stays 11 dclk cycles and
fixed, and the testbench of release 1.1 runs on it unchanged.

What changes is where the clocks run. The macros are clocked only in the cycles that use
them, and two groups of lane registers that either hold their value or only carry the sample
on are clocked only when they take a new value. The layout is implemented again from
synthesis with these gates, on release 1.0's floorplan.

The goal is the total power at TT of the bench's sustained workload run, as sign-off measures
it over the whole run, at most 152.0 mW against release 1.1's 160.19 mW. Every other target of the specification holds
unchanged.

Where the power is
------------------

The breakdown of release 1.1 is in the run record "Power breakdown of release 1.1". Its main
points decide the measures:

- Sign-off takes the activity over the whole workload run. Four fifths of that run is
  start-up, with ``wave_hold`` high while the table is loaded and valid samples entering every
  cycle. The lane gate is open for 99.8% of the run, so the table banks are clocked on every
  edge, but each bank is accessed in only 20.5% of the cycles.
- The macro views charge 1.345 pJ on each edge of a clock pin, enabled or not. The 16 table
  banks draw 63.6 mW of the figure in this way, the accumulators 3.3 mW.
- The standard cells draw 36.7 mW over the whole run and 48.7 mW in the run's window of
  sustained traffic, where every sample reads both banks. Lane flops are the largest share
  (16.1 mW over the run), then the lanes' combinational logic (9.7 mW) and the clock tree
  (6.0 mW).
- Lane 0 draws no more than the other lanes, and the table bus logic draws 0.2 mW.

Two figures are therefore kept apart in this release: the sign-off figure, on which the goal
stands, and the standard-cell power at steady full load, which the own check ``idle_power``
measures in the window of sustained traffic. A measure that saves power only where the banks
are idle moves the first and not the second.

Measures
--------

.. list-table::
   :header-rows: 1

   * - Measure
     - What it stops
     - Sign-off figure, expected / measured
     - Sustained traffic, expected / measured
   * - Bank clock gates
     - the clock of a table bank in a cycle without a read or write
     - 50 / 50.5 mW
     - none / none
   * - Accumulator port gates
     - the read and write clocks of an accumulator in a cycle without a read or write
     - 0.8 / 0.78 mW
     - 0.3 / 3.25 mW
   * - Table bus register gate
     - 75 flops per lane that hold their value while no table operation is in flight
     - 1.0 / 0.82 mW
     - 1.0 / 1.08 mW
   * - Sample delay store
     - four of every five clocks of the 85 flops per lane that carry code, markers and the
       read flag through stages 2 to 6
     - 1.5 / 1.34 mW
     - 1.5 / 1.35 mW
   * - Clock tree
     - the leaf buffers and nets of the gated groups, about 1,300 sinks
     - 0.8 / 0.72 mW
     - 1.0 / 0.93 mW

The measured gains come from the run record "Release 1.5", which compares the two releases'
per-instance power over the whole workload run (sign-off) and over the window of sustained
traffic (the own check's dump). In all, the sign-off figure fell from 160.19 to 106.16 mW,
and the window's total from 184.9 to 178.5 mW (standard cells 48.67 to 45.57 mW). The goal of
152.0 mW is met on the sign-off figure. Under sustained traffic alone, the release gives
6.35 mW back, less than the 8.2 mW by which the goal lies under release 1.1's figure.

Measures weighed and not taken:

- Sizing recovery on the routed database. Release 1.1 closed setup with 12.6 ps to spare,
  most lane logic is data-dependent and already small, and repair and hold buffers draw
  2.9 mW in all. A downsizing stage would give well under 1 mW for a new risk to setup and
  hold on a drop-in part.
- Moving lane 0's logic or shortening the table bus. The breakdown shows neither drawing
  power beyond the spread between lanes, so the floorplan stays that of release 1.0.
- Gating the interpolator's stages by the read flag. It would save power only in cycles
  without a table read, like the bank gates, and it adds a gate to every stage of the
  datapath.
- Threshold swaps. Leakage is 1.6% of the total.

Gated groups
------------

Every new gate is a ``clk_gate`` (ICGx4) whose test enable is ``scan_en``, so each gate is
open in scan shift. The macros have no reset, the table bus registers take no reset, and the
store's row pointer is reset through the lane gate, which is forced open in reset as before.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
     - Why the registers behind it see no change
   * - ``u_lane[i].u_lane/u_even/u_gate``, ``u_odd/u_gate`` (16)
     - one table bank each, from the lane branch
     - the bank's registered chip enable (``even_ce``, ``odd_ce``)
     - the macro reads or writes only with its chip enable high, so an edge without it does
       nothing to the array or the read data
   * - ``u_fitter/u_acc_k/u_read_gate``, ``u_write_gate`` (8)
     - the read and write clocks of one accumulator, from the fitter branch
     - ``ram_ren[k]``, ``ram_wen[k]``
     - as above, for each port
   * - ``u_clock_reset/u_bus_gate`` (root)
     - the lanes' table bus input registers and write data registers (600 flops)
     - ``bus_busy`` (an operation in flight) except in a repeated apply launch
       (``bus_repeat``), or the registered reset copy
     - the bus keeps its fields from one launch to the next, so the registers hold exactly
       what they would sample; ``bus_valid`` rises in the first cycle of an operation, which
       ``bus_busy`` covers along with the four after it, and stays high while a refused apply
       access is launched again, which the registers already hold
   * - ``u_clock_reset/u_row[k].u_gate`` (5, root)
     - row k of the delay store in every lane (8 x 17 flops)
     - lane gate enable and ``row_sel[k]``
     - the row pointer ``row_sel`` advances on every lane edge, so row k is written exactly at
       the lane edges where the pointer stands at k

The delay store holds five rows of {read flag, markers, code}. At each lane edge the row under
the pointer is written with stage 1 and, at the same edge, stage 7 takes the row's old content,
which was written five edges earlier. Stages 7 and 8 remain registers, so the interpolator,
the output stage and the latency are as before. Stage 7's read flag is masked with stage 6's
valid, which changes nothing for a sample (a sample reads the table only if valid) and keeps
a row still unwritten after reset from raising the flag.

Clocks and scan
---------------

The clock structure is release 1.0's: the dclk root on the east edge with its trunk, the root
gates and the divider at the die centre, the macro clock pins on the register tree. The six
new root gates (the table bus gate and five row gates) stand with the others at the centre,
and their branches are built and balanced with the lane branch. A macro gate stands beside its
macro, fed from the net above the nearest register leaf, where release 1.0 placed a macro
clock buffer. The enable of a bank gate comes from the lane's index register, a full cycle
ahead of the gate's closing edge.

The scan chains take the new branches as branches of their own, next to the lane branch, with
a lockup latch wherever a chain passes from one branch to another. Every flop stays on the 16
chains.

Spare cells
-----------

The spare groups stand where release 1.2 placed them (a group in every lane, the centre and
the AHB block), with the mix of the four-lane derivative: two buffers, an XNOR, an XOR and a
five-input OR in every group, and six and five flops in the centre and AHB groups. All are
RVT, tied per group and named by group and function.

Budgets that move
-----------------

- Setup. No downsizing stage is run, so setup moves only with the new layout. The store's read
  mux adds a 5:1 AND-OR ahead of stage 7's registers, on a path that held only a wire before.
  Sign-off reads +16.6 ps at SS (release 1.1: +12.6 ps).
- Hold and skew. An RVT ICGx4 takes 73 to 83 ps at SS, about twice a macro clock buffer's
  delay. Fed from the net above the leaf, as the buffer was, it put the bank clock pins about
  50 ps after the mean register (skew 61.2 ps, hold cells 4.62%). Each macro gate is therefore
  fed one level higher and in the LVT flavour of the root cells, which puts the bank pins 14 ps
  after the mean at SS (skew 29.0 ps, hold cells 3.40%). The new branches join the 2:1 paths
  of the lanes and the table bus, closed at FF as before.
- Idle. The idle ratio is taken against the full-load standard-cell power, which falls with
  the gains under sustained traffic. Idle power itself does not change, since the lane gate is
  closed when idle, so the ratio rises from 3.1% to 3.3%.
- IR drop. The worst rail's static drop fell from 2.23% to 1.60%, as the banks draw less
  current over the workload run.

RTL freeze
----------

The release's RTL, ``lp/rtl.patch`` of commit 836f51b on release 1.1's sources, was frozen
after its first full pass. It changed once since, for review row P3: the store's row pointer
returns to a single row from any value that scan shift leaves (commit 48bf6f1). A later
change needs a reason from a report, a review or a failing test, and a row in the review
table.
