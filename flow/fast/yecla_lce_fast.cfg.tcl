# Layout settings of release 2.0, read over 1.1's and 1.4's

# Timing ECO
# Threshold swaps after routing stay only while hold at FF keeps this floor
# in both modes, 2 ps above the 6 ps goal for the sign-off's extraction.
set eco_hold_floor 8

# Clock tree
# A clock gate whose registers spread over more than this many um of half
# perimeter gets a clone for each further cluster of them, each cluster of
# at least the given number of registers.
set clone_span 50.0
set clone_min_sinks 16

# Power recovery
# A second round changed none of 26,887 candidates in fast-1.
set recovery_rounds 1
