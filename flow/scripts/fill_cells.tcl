# filler cells ahead of the router
# Fill placed after routing would stand against wires that the router never
# saw, so the rows are filled now. FILL_CELLS holds no decap cell, since the
# kit's decaps break M1.b.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
