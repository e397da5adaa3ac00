# The 1.1 GHz grade of the tile in shift mode: scan shift keeps its 5 ns clock, so this is release 1.3's shift
# mode unchanged
source constraints/tile/shift.sdc
