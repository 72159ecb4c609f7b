# Settings of the low-power implementation

# Outline and pins of release 1.0
# The release is a drop-in for release 1.1, so the core keeps its size and centre column and every pin
# stays where the released floorplan put it.
set core_size {210.87 95.85}
set centre_column 49.44
set pin_reference $root/build/flow/floorplan.def

# Spare cells
# The mix is that of the four-lane derivative: buffers, an XNOR, an XOR and a five-input OR in every group,
# and six and five flops in the centre and AHB groups, so that a metal-only change finds what ECO 2 of
# release 1.3 lacked.
set spare_master_flavour R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_lane_cells {SDFHx1 2 BUFx2 2 INVx2 2 AO21x1 2 NAND2x1 1 NOR2x1 1 XNOR2x1 1 XOR2x1 1 OR5x1 1}
set spare_centre_cells {SDFHx1 6 BUFx2 3 INVx1 7 AND3x1 3 AO21x1 2 AO32x1 1 AO332x1 1 OA331x1 1 OR5x1 2 AND4x1 1
  OR3x1 1 AND2x2 1 OR2x2 2 XNOR2x2 2 XOR2x2 1 AO221x1 1}
set spare_ahb_cells {SDFHx1 5 BUFx2 2 INVx1 4 AO21x1 2 AO332x1 2 NAND2x1 1 NOR2x1 1 AND2x2 1 OR3x1 1 OR2x2 1
  OR5x1 1 XNOR2x2 1 XOR2x2 1}

# Threads
set thread_count 4

# Scan chains
# The table bus registers and each row of the sample delay store hang on root gates of their own, so they
# are branches of their own, taken beside the lane branch.
set scan_tree_order {
  dclk_lane u_clock_reset/u_lane_gate/u_icg
  dclk_bus  u_clock_reset/u_bus_gate/u_icg
  dclk_row0 u_clock_reset/u_row[0].u_gate/u_icg
  dclk_row1 u_clock_reset/u_row[1].u_gate/u_icg
  dclk_row2 u_clock_reset/u_row[2].u_gate/u_icg
  dclk_row3 u_clock_reset/u_row[3].u_gate/u_icg
  dclk_row4 u_clock_reset/u_row[4].u_gate/u_icg
  dclk_cap  u_clock_reset/u_cap_gate/u_icg
  dclk_free u_clock_reset/u_dclk_mux/u_ao
  fclk_fit  u_clock_reset/u_fit_gate/u_icg
  fclk_free u_clock_reset/u_fclk_mux/u_ao
  oclk_fifo u_clock_reset/u_ocap_gate/u_icg
  oclk_free u_clock_reset/u_oclk_mux/u_ao
  hclk_regs u_clock_reset/u_hreg_gate/u_icg
  hclk_free u_clock_reset/u_hclk_mux/u_ao
}
