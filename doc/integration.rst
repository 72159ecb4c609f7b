Integration notes
=================

This page is for the chip team that places ``dpd`` in the channel. The block is
delivered as one hardened level with its own sign-off; you place it as a macro and
connect it as the interface specification describes.

Views
-----

``make views`` writes the hand-off views under ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``dpd.gds``
     - layout, with the table and accumulator macros as the kit's abstracts
   * - ``dpd.lef``
     - abstract for placement and routing at the chip level
   * - ``dpd_SS.lib``, ``dpd_TT.lib``, ``dpd_FF.lib``
     - timing views, each written in a session of its own corner
   * - ``dpd.v``
     - final netlist with the scan chains stitched
   * - ``dpd_SS.spef``, ``dpd_TT.spef``, ``dpd_FF.spef``
     - parasitics for flat timing of the chip
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints in functional and scan shift mode

Placement
---------

The block is a rectangle of about 2.2:1 with its long side east-west. Keep the
waveform sequencer to the west and the DAC core to the east, because the lane
buses enter and leave there and the first and last pipeline stages carry only
transport. The observation ADC connects on the south edge, and the fabric (AHB,
scan and hclk) on the north edge. ``dclk`` and ``drst_n`` enter on the east edge
beside the DAC clock divider.

Signals inside the block use M1 to M7. The block's supply pins are on M9; strap
your grid to them on M9 and keep your own signals off M8 and M9 over the block.

Clocks
------

``dclk`` must come from the DAC clock divider with the DAC's own clock, because
the output is timed against the same edge at the DAC. ``oclk`` is forwarded by the
observation ADC and must be exactly 2/5 of the dclk frequency, from the same
reference; its phase is free. ``hclk`` is independent. ``sclk`` is used in scan
shift only.

The block's insertion delay on dclk at the slow corner is about 306 ps on average
and 324 ps at the latest sink (measured on the layout of commit 3329903). Balance
the DAC's clock to the block's dclk pin with that latency in view; the timing views
carry it.

Resets
------

The three resets are asynchronous at the pins and synchronized inside. Hold each
for at least its minimum length (64 dclk cycles for ``drst_n``, 16 oclk cycles for
``orst_n``, 16 hclk cycles for ``hresetn``). After power-up, or any ``drst_n``,
load both table banks through the AHB table window with ``wave_hold`` high, then
commit with ``CORR_EN`` set.

Bring-up
--------

1. Release the resets. Write ``CTRL`` with ``CAP_EN`` set and commit.
2. Wait for ``CAP_RUN``. Send a code sequence in which each code identifies its
   sample, arm ``SNAP``, read it, and set ``CAP_OFFSET`` from the distance between
   the ADC sample and the paired code. Commit.
3. Load the tables, set ``CORR_EN``, ``FIT_EN``, ``BLOCK_LOG``, ``MU``, ``FLOOR`` and
   ``STEPMAX``, and commit.
4. Give the fitter hold windows (``wave_hold`` high) for its apply; ``BLOCK_DONE``
   and ``BLOCKS`` show each applied block.

If ``CAP_REALIGNED`` is set, repeat step 2, because the mapping from ADC words to
samples may have moved.

Scan
----

In shift mode, drive ``scan_mode`` and ``scan_en`` high and clock ``sclk`` at up to
100 MHz. Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain lengths,
order and inversion are listed in ``build/flow/scan_chains.txt``.
