# Settings of the parity-protected part

# Release 1.6's settings
source $root/lp2/settings.tcl

# Table macro
# Each word of a bank holds a parity bit beside each of its two 16-bit nodes.
set table_macro fakeram7_256x34

# Outline and pins
# The release has an outline of its own, which the floorplan sizes at 63% from the synthesis, with the centre
# column that the accumulators need. Every pin keeps the side and the order that it has in release 1.0.
unset core_size centre_column pin_reference
source $root/parity/pin_order.tcl

# Frozen core
# The first synthesis of the release's RTL gave 6,204 um2 of cells beside 7,125 um2 of macros. At 63% and
# 2.2 : 1 the core is 363.1 rows tall, and the floorplan's own rule would round it up to 364 rows, a die of
# 21,934 um2 against the limit of 21,900 um2. The core therefore keeps 363 rows (98.01 um) and takes the
# width that gives 63% on them, 3,998 sites (215.892 um, 2.203 : 1), a die of 21,842 um2. It stays frozen, so
# that a later change of the cells moves the utilization and not the die.
set core_size {215.892 98.01}

# Power grid
# The M7 straps are centred on the core, 4.76 um from its west edge rather than 1.0 um. Anchored at the west
# edge, the wider core left its last 9.7 um without an M7 pair, over the east half of lane 7's banks, and the
# static drop there read 3.17% on VDD and 3.11% on VSS over the window of full traffic, since each bank drew
# its current through M6 from the pair at 207.3 um. The M8 and M9 mesh, and with it the supply pins, steps at
# 20.8 um rather than 21.6 um, so that an eleventh pair stands over lane 7 rather than 15 um of the core
# without one; that took the drop on VSS from 3.40% to 3.11%.
set m7_offset 4.76
set mesh_pitch 20.8
