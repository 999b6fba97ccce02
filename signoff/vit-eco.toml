include = "signoff/vit.toml"
name = "vit-eco"

# The ECO of eco/ on the swap stage's block: the clock cell at the west end
# of the plane banks' channel moves beside its rail's via stack, and port
# inputs into late-clocked registers get a delay buffer each. Vt swaps and
# fill follow.
[frozen]
start = "build/vit/swap/vit.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["delaybuf_182_clk"]
reason = "the clock cell is moved on purpose, beside the via stack of its rail"
