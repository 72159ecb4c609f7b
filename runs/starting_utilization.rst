Starting utilization
====================

The floorplan starts at 53.2% utilization against the specification's 63%. Cells and macros
need a core 95.7 um tall at 63% and 2.2:1, but the two bank rows with their halos and a band of
16 um need 104 um, so the floorplan script raises the core to that height and the utilization
falls. The RTL synthesizes to about 40,000 cells, against the plan's 82,000.

One attempt at 63% ran on the sources of 73a7ae7 with the band cut to 7.5 um, which gave a core
of 210.9 x 95.9 um at 62.9%. Pin placement failed first, since 131 west and east pins need
12.6 um of edge at every second M4 track. With the pins on every track, placement and the clock
trees ran, and global routing then stopped on overflow in the band.

.. code-block:: text

   floorplan: core 210.87 x 95.85 um, utilization 62.9%
   place: dclk         WNS    -14.1 ps  TNS      -41.5 ps
   route: usage 20 of 19 tracks at (17.1000, 47.8800) - (17.6700, 48.4500) um
   route: usage 18 of 17 tracks at (33.0600, 49.5900) - (33.6300, 50.1600) um
   route: usage 11 of 10 tracks at (33.0600, 50.1600) - (33.6300, 50.7300) um

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Core (um)
     - Start
     - Placed dclk WNS
     - Global route
   * - band 16 um (kept)
     - 229.3 x 104.2
     - 53.2%
     - -24.9 ps
     - no overflow
   * - band 7.5 um, pins on every track
     - 210.9 x 95.9
     - 62.9%
     - -14.1 ps
     - 3 tracks over on 3 edges in the band

Placement timing was no worse in the narrow band, but the band carries both 128-bit buses and
the lanes' first and last stages, and at 7.5 um it overflows. The 16 um band is kept, and the target stays open in ``signoff/pending``. A single
bank row, which the plan keeps for fewer than six lanes, was not tried.
