# Settings of the 1.6 GHz grade

# Outline and pins of release 1.0
# The grade is a drop-in for the 1.48 GHz part, so the core keeps its size and centre column and every pin
# stays where the released floorplan put it.
set core_size {210.87 95.85}
set centre_column 49.44
set pin_reference $root/build/flow/floorplan.def

# Spare cells
# Each group is a region and its cells. The mix follows the cells that the clipped-code ECO of release 1.1
# used: a flop, an inverter and an AND-OR in every lane, and the handshake, pacing and read-mux cells
# (wide OR, AND and AND-OR gates) in the centre and the AHB block. A lane group holds twice the lane's
# share of that change, and the centre and AHB groups together about 1.5 times theirs, with every kind of
# cell that the change used there.
set spare_master_flavour R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_lane_cells {SDFHx1 2 INVx2 2 AO21x1 2 NAND2x1 1 NOR2x1 1}
set spare_centre_cells {SDFHx1 4 INVx1 7 AND3x1 3 AO21x1 2 AO32x1 1 AO332x1 1 OA331x1 1 OR5x1 1 AND4x1 1 OR3x1 1
  AND2x2 1 OR2x2 1 XNOR2x2 1 AO221x1 1}
set spare_ahb_cells {SDFHx1 3 INVx1 4 AO21x1 2 AO332x1 2 NAND2x1 1 NOR2x1 1 AND2x2 1 OR3x1 1}

# Threads
set thread_count 8
