include = "signoff/vit.toml"
name = "vit-eco"

# The ECO of eco/ on the swap stage's block: the clock cell at the west end
# of the plane banks' channel moves beside its rail's via stack, and port
# inputs into late-clocked registers get a delay buffer each. Vt swaps and
# fill follow. The clock tree is not held, since the Vt swaps change the
# masters of its cells, and the finish stage's renaming of the tag walker's
# slot flops (flow/finish.tcl) shows as removed and added registers.
[frozen]
start = "build/vit/swap/vit.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = ["delaybuf_182_clk", "u_tag_walker.read_slot*"]
reason = "the clock cell is moved on purpose, beside the via stack of its rail; the slot flops are renamed by the finish stage"
