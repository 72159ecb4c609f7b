Starting utilization and the 63% outline
========================================

The specification asks for a 2.2:1 core that starts at 63% utilization. At about 40,000
cells that is a core of 210.87 x 95.85 um and a die of 20,879 um2, against the 21,000 um2
of the die-area goal. The earlier floorplan held two bank rows with 2 um halos on every
macro edge and a 16 um band, which needed a core 104.2 um tall and started at 53.2%.

Every attempt below ran at four threads from the synthesized netlist to global routing,
and the ones without overflow on to detailed routing. Attempts 1 to 7 used the netlist of
73a7ae7, the others the netlist of cfc182e, whose reset copies added about 40 cells. The
placed and clock-tree slacks are the flow's own, at SS on estimated wires.

First attempt: a narrow band
----------------------------

The band was cut to 7.5 um, which gave a core of 210.9 x 95.9 um at 62.9%. Pin placement
failed first, since 131 west and east pins need 12.6 um of edge at every second M4 track.
With the pins on every track, global routing overflowed by one track on three edges in the
band, where all wave pins enter a window as tall as the band.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed dclk WNS
     - Tree dclk WNS
     - Global route
   * - 1
     - band 7.5 um, 2 um halos, pins on M4 every track
     - -14.1 ps
     - not run
     - 3 tracks over on 3 edges in the band
   * - 2
     - north and south halos 0.54 um (band 10.8 um), pins on M4 and M6 in lane groups
     - 0.0 ps
     - +29.4 ps
     - 8 over: 2 in the band, 6 vertical in the middle accumulator channel
   * - 3
     - middle channel twice as wide as the outer ones, halos 0.27 um
     - -21.1 ps
     - +17.9 ps
     - 1 over in the band
   * - 4
     - west and east pins on M6 over a 26 um window
     - 0.0 ps
     - +20.8 ps
     - 1 over on M2 in the band at lane 1
   * - 5
     - placement density 0.65 instead of 0.70
     - 0.0 ps
     - +20.8 ps
     - as attempt 4: the placer raised the target to 0.77
   * - 6
     - 2 um halo on the pin edge only, rows cut; 0.27 um elsewhere
     - -26.1 ps
     - +16.0 ps
     - none; routed with no router violation
   * - 7
     - netlist of cfc182e, corner rows at the pin edges cut as well
     - -65.6 ps
     - +20.2 ps
     - 12 over (M2 3, M4 6, M6 3) in the band at lanes 1 and 2
   * - 8
     - a tenth of M5 to M7 held back instead of a quarter
     - not rerun
     - not rerun
     - 4 over (M2 3, M4 1)
   * - 9
     - band held to 60% density in global placement
     - -3.4 ps
     - +30.9 ps
     - none; 3 router violations at one accumulator pin
   * - 10
     - second reroute round over nets within 3 um of a violation; ECO to the 5 ps hold margin
     - -3.4 ps
     - +30.9 ps
     - none; no router violation

Attempt 2 overflowed in the middle accumulator channel, which two macros face and which was
as wide as the outer ones. It now has twice their width. Attempt 5 showed that the placer's
target was not the cause: the cells needed 0.79 of the free rows, because 2 um halos on
both vertical edges of the 20 macros took about 3,200 um2, half of it on edges without
pins. Only the pin edge needs a wide halo, since
the macros have their pins on one vertical edge, and with the rows cut on that edge alone
the cells needed 0.72 (attempt 6). The netlist with the reset copies placed differently
and overflowed again, on M2 and M4 in the band (attempt 7). The densities over 2 um bins
were about 70% in the band and the same beside the banks, so the band, which carries both
sample buses and the table bus, got no more tracks than any other region. M5 to M7 carry
long wires with few vias, and a tenth held back there took the overflow from 12 tracks to
4 (attempt 8). Holding the band to 60% density during global placement took it to zero
(attempt 9).

Attempt 9 left three violations at ``wdata_in[13]`` of the west accumulator, whose pin
lies 0.024 um below the macro's VSS strap. The router reached it from an M5 track inside
the macro, and the via's M4 enclosure came too near the strap. Routing that net again did
not help. Routing every net with a pin within 3 um of the violation again, so that the
neighbouring pins were reached afresh, cleared it.

.. code-block:: text

   floorplan: core 210.87 x 95.85 um, utilization 62.9%
   global_place: band 43.08 um to 54.91 um held to 60% density
   route: global route ends without overflow
   route: 3 violations, routing 1 nets again
   route: 3 violations, routing 40 nets again
   route: 0 router violations, 0 antenna nets

Result
------

The layout of attempt 10 starts at 62.9% (67.3% placed) on a die of 20,879 um2. On the
flow's extraction of the final DEF, the worst setup slack is +18.0 ps (func, SS) and the
worst hold slack +12.3 ps (func, FF) and +13.4 ps (shift, FF), after the ECO added hold
buffers to the 5 ps margin. The sign-off figures are in the record of the release run.
