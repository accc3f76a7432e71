# Layout settings of release 2.0, read over 1.1's and 1.4's

# Timing ECO
# Threshold swaps after routing stay only while hold at FF keeps this floor
# in both modes, 2 ps above the 6 ps goal for the sign-off's extraction.
set eco_hold_floor 8
