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
# Frozen at the sizes that the first synthesis of the release's RTL gave at 63%, so that a later change of the
# cells moves the utilization and not the die. Left empty, the floorplan sizes the core from the synthesis.
set core_size {}
