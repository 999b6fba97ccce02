include = "signoff/vit.toml"
name = "vit-eco"

# The ECO of eco/ on the swap stage's block: the clock cell at the west end
# of the plane banks' channel moves beside its rail's via stack, and port
# inputs into late-clocked registers get a delay buffer each. Vt swaps and
# fill follow. The start is the swap stage's block as the finish stage leaves
# it (fill, and the tag walker's slot flops under their own names), so that
# only the ECO differs. The clock tree is not held, since the Vt swaps change
# the masters of its cells.
[frozen]
start = "build/vit/eco_start/final/vit.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["delaybuf_182_clk"]
reason = "the clock cell is moved on purpose, beside the via stack of its rail"

# the ECO's own bounds: one cell moved, none removed, and no more new cells
# than the hold buffers (87 in route-15)
[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 100
