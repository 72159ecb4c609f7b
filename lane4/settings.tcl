# Settings of the four-lane derivative

# Outline
# Frozen at the sizes that the first synthesis gave at 63%, so that a later change of the cells moves the
# utilization and not the die, whose goal leaves room for about 44 um2 more cells.
set core_size {164.538 74.79}

# Spare cells
# The mix follows what ECO 2 of release 1.3 lacked after one change: a buffer, an XOR and a wide OR were gone
# from every group, and no flop was left near the AHB block or the centre. Every group therefore holds buffers,
# an XNOR, an XOR and a five-input OR, and the centre and AHB groups hold six and five flops. The accumulators
# fill the foot of the centre column, so its groups stand above them, among the fitter and capture.
set spare_master_flavour R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_lane_cells {SDFHx1 2 BUFx2 2 INVx2 2 AO21x1 2 NAND2x1 1 NOR2x1 1 XNOR2x1 1 XOR2x1 1 OR5x1 1}
set spare_centre_cells {SDFHx1 6 BUFx2 3 INVx1 7 AND3x1 3 AO21x1 2 AO32x1 1 AO332x1 1 OA331x1 1 OR5x1 2 AND4x1 1
  OR3x1 1 AND2x2 1 OR2x2 2 XNOR2x2 2 XOR2x2 1 AO221x1 1}
set spare_ahb_cells {SDFHx1 5 BUFx2 2 INVx1 4 AO21x1 2 AO332x1 2 NAND2x1 1 NOR2x1 1 AND2x2 1 OR3x1 1 OR2x2 1
  OR5x1 1 XNOR2x2 1 XOR2x2 1}
set spare_centre_height 42.0

# Threads
set thread_count 4
