# Release 1.3's layout settings, read over 1.1's

# Placement
# The units sit in fences at this density, and the rest of the core is
# placed to it too, so that the data paths stay short.
set place_density 0.70
set fence_density 0.70
# Fill of a fence by the time placement is legal, repair buffers included,
# above which the floorplan check fails
set fence_fill_limit 0.78
set pin_table flow/lp/pins.txt

# Fences, in um of the die. Each is a list of fixed boxes and one box that
# grows from an edge (top: its top edge stays, bottom: its bottom edge stays)
# until it holds the units at the fence density. The band of lanes runs from
# the window SRAMs' halos (102.5 um) downwards, four lanes west of the
# keep-out and three east of it, with u_cur and u_intra at its ends and u_out
# against the east edge by its pins.
set fences {
  cur        {u_cur}                                {}                         {2.16 17.496 102.492 top}
  lanes_west {g_lane[0] g_lane[1] g_lane[2] g_lane[3]} {{17.496 46.170 47.628 102.492}} {47.628 98.496 102.492 top}
  lanes_east {g_lane[4] g_lane[5] g_lane[6]}        {}                         {114.696 160.992 102.492 top}
  intra      {u_intra}                              {}                         {160.992 175.500 66.150 top}
  out        {u_out}                                {}                         {160.992 175.500 66.150 bottom}
}

# Clock tree
# 1.1's buffers. Trees of BUFx6f and BUFx8 leaves took twice the buffers for
# 0.1 mW less and missed the skew limit (40 ps against 40), so the buffers
# stay as they were.

# Power recovery on global routes spends setup slack down to this margin at
# the slow corner, in rounds of threshold swaps and scan flop downsizing.
# Sign-off has read setup 10 ps or more above the flow's global routes.
set recovery_setup_margin 10
set recovery_rounds 2
