First whole sign-off
====================

The first whole ``signoff run signoff/dpd.toml`` ran on the layout that the flow made after the
scan enable tree was held from repair and ``scan_out`` was gated (commit f994eed's RTL). It ended
SIGNOFF FAIL after about 17 minutes at six cores.

Passed: lock, design, size, placement, grid, lvs, parasitics, electrical, corners, clocks, sdc,
macros, routing, drc and goals (8 samples per cycle, latency 11, spread 0). Not applicable:
antenna (no rules in the kit), frozen, rebuilt, levels, faults.

.. code-block:: text

   FAIL  slack     setup/func/SS: -0.000183 ns, wave_data[71] to s0_data[71]; 1 of 17952 endpoints
   FAIL  equiv     31 of 8557 registers' next states differ: u_fitter.last_sum[1][19] ...
   FAIL  bench     fitter, capture, filter: no verdict after 10 minutes; resets: FIT_BUSY after dclk reset
   FAIL  gatesim   DRST_SEEN after power-up: read 00000000, expected 00000002 (every run, both netlists)
   FAIL  constrained  dclk to oclk: no bound on the paths to u_capture/u_fifo/wr_gray[3]/SI

Causes and fixes that followed:

- equiv and rtl: timing-driven global placement had put an inverter pair on ``scan_en``, and the
  stitching stage did not take the CKINV cell for a repeater, so one inverter stayed in front of
  31 fitter flops. The equivalence check named it; stitching now strips CKINV cells.
- bench: the fitter, capture and filter runs modelled a block from ring buffers shorter than a
  block with its solve and apply, and the resets run showed two faults of the AHB slave's reset
  masks. The buffers were enlarged, the slave fixed, and all twelve runs pass on the RTL.
- constrained and exceptions: the false paths on the scan ports were replaced by a bound.
- slack: the -0.18 ps path is left for the ECO stage on the sign-off parasitics.
- gatesim, power and ir: not yet traced. The synthesized and final netlists read ``DRST_SEEN``
  as 0 after power-up, where the RTL reads 1.

The layout was not rebuilt and signed off again after these fixes before this landing.
