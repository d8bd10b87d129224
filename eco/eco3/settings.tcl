# ----------------------------------------------------------------------------
# settings.tcl
# Spare-cell settings of ECO 3
# ----------------------------------------------------------------------------

# ============================================================================
# Cluster mix
# ============================================================================
# One tie cell per cluster, then the spares by function, in the order that
# they are placed (widest first). The sizes and thresholds follow the delay
# budget of the specification's section on spare cells.
set spare_tie_cell    TIELOx1_ASAP7_75t_R
set spare_mix {
  sdfh  SDFHx4_ASAP7_75t_R   1
  xor2  XOR2x2_ASAP7_75t_L   1
  nand2 NAND2x2_ASAP7_75t_L  1
  nor2  NOR2x2_ASAP7_75t_L   1
  ao21  AO21x2_ASAP7_75t_R   2
  oa21  OA21x2_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    1
  inv   INVx2_ASAP7_75t_L    2
}

# ============================================================================
# Grid
# ============================================================================
# Every standard cell must lie within the radius of a cluster's centre. The
# pitch is the radius less the shift that free sites allow a cluster from
# its grid point. In the tracker and CAM a centred lattice halves the
# distance, for the shorter input legs that their paths need.
set spare_radius      20.0
set spare_shift       3.0
set spare_pitch       17.0
set dense_region      {22.0 0.0 176.0 132.3}

# A grid point inside a keep-out moves to the nearest free spot, if that
# lies within half a pitch; otherwise it is dropped.
set snap_limit        8.5

# ============================================================================
# Keep-outs
# ============================================================================
# Pin-access band along the notch edges, from the pins' depth and the
# access wires of layers M4 to M7
set notch_band        1.08

# Spacing of clusters and tie wires to the clock nets whose pins are close
# to the slew limit, and to every port net, whose own wire capacitance is
# the first load index of the views' timing models
set clear_spacing     1.0

# Clock nets over 55 ps at SS in the clock-slew check are kept clear. The
# flow's parasitics read up to 2.5 ps below that check's on these nets
# (53.2 against 55.7 ps on clknet_0__031490_), so the guard here is 53 ps.
set hot_clock_slew    53.0

# Window around a grid point in which the cluster's anchor is sought, and
# the area over which M2 and M3 usage is summed
set anchor_window     1.5
set usage_window      3.0

# A V1 landing on M2 is free where no M2 shape of the grade comes within
# the first distance along the track, which leaves the line-end spacing of
# a wire that stops beside the cut, or within the second across it, since
# the router refuses a cut beside a wire on the next track.
set landing_reach     108
set landing_side      36

# Two free landings a pin, so that one that the router still refuses for a
# rule this test leaves out does not shut the pin in
set landings_needed   2

# ============================================================================
# Stop
# ============================================================================
# Clock-pin slew at SS after the tie wires, in ps: the clock-slew own
# check's limit
set clock_slew_limit  60.0
