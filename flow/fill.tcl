# Decap and filler cells

# Decaps placed after routing can break spacing to the wires, so every gap is filled before detailed
# routing, and the router sees the cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
