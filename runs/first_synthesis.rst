First synthesis and placement
=============================

The first synthesis of the whole RTL at ``LANES`` = 8 (commit 57c57fe) gave 39,891 cells, of
which 8,552 are registers, and 12,570 um2 at the slow corner with RVT and LVT. The units came out
as below, from synthesis of each unit alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - ``lane`` (each of 8)
     - 3,951
     - 9,200
   * - ``fitter``
     - 5,764
     - 4,500
   * - ``capture``
     - 3,285
     - 1,800
   * - ``ahb_regs``, ``cfg_active``, ``commit_bus``, ``clock_reset`` and the top
     - about 2,300
     - 1,900

The lanes are well under the plan's estimate, because the multiplies were written as radix-4
partial products into compressor trees and each lane keeps only the registers that its eleven
stages need. ``LANES`` stays at 8, the largest accepted value, which comes nearest the planned
82,000 instances. The block is therefore about half the planned size. No logic was added to
reach the planned count.

Floorplan
---------

At 63% starting utilization and 2.2:1, the cell and macro area gives a core 95.7 um tall. Two
bank rows need 104 um (two 42 um banks, their halos and a 16 um band), so the floorplan raises the
core to 104.2 um at the same aspect ratio: 229.3 x 104.2 um, close to the plan's 240 x 110 um.
The starting utilization is then 53.2%, and 56.8% after placement. This is listed as open in
``signoff/pending`` under ``floorplan.utilization``. The other choice, one row of banks along
the north edge, does not fit: eight lane columns of two back-to-back banks need 22.7 um each,
which leaves less than the 45 um that the accumulator column needs.

Placement
---------

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 20 ps uncertainty
and ideal clocks, had no negative slack in any group (worst +8.3 ps). No RTL change was needed
for timing at this stage.
