# Layout settings of release 1.4, 1.3's flow, read over 1.1's

# Placement
# The lanes sit in fences at this density, and the rest of the core is
# placed to it too, so that the data paths stay short. At 0.70 the legal
# placement held 8% more wire.
set place_density 0.80
set fence_density 0.80
# Fill of a fence by the time placement is legal, repair buffers included,
# above which the floorplan check fails
set fence_fill_limit 0.88
set pin_table flow/lp/pins.txt

# Fences, in um of the die. Each is a list of fixed boxes and one box that
# grows from an edge (top: its top edge stays, bottom: its bottom edge stays)
# until it holds the units at the fence density. The lanes form one band
# under the window SRAMs' halos (102.5 um), four west of the keep-out and
# three east of it. u_cur, u_intra and u_out have no fence: in fences at the
# band's ends and on the east edge they held 13% more wire at placement and
# cost 1 mW, since each of them talks to the middle of the band.
set fences {
  lanes_west {g_lane[0] g_lane[1] g_lane[2] g_lane[3]} {{17.496 46.170 47.628 102.492}} {47.628 98.496 102.492 top}
  lanes_east {g_lane[4] g_lane[5] g_lane[6]}        {}                         {114.696 160.992 102.492 top}
}

# Clock gates stay where the placer puts them. Moved to the middle of their
# registers before the tree, 162 gates saved 0.15 mW in the tree and cost as
# much in the registers and logic, with 1.5 ps less hold (lp14-2 against
# lp14-4).

# Clock tree
# 1.1's buffers. Trees of BUFx6f and BUFx8 leaves took twice the buffers for
# 0.1 mW less and missed the skew limit (40.4 ps against 40), so the buffers
# stay as they were.

# Power recovery on global routes spends setup slack down to this margin at
# the slow corner, in rounds of threshold swaps and downsizing.
# Sign-off has read setup 10 ps or more above the flow's global routes.
set recovery_setup_margin 10
set recovery_rounds 2

# Setup repair from the tree on, against 1.1's 20 ps. Recovery and the
# sign-off's guard band of 10 ps set the margin now.
set setup_margin 10
