# Detailed route, first pass: every net routed once on the global route's
# guides, and the database saved with its violations. The repair passes run
# in a session of their own (flow/route.tcl), which the router then starts
# in its incremental mode: nets that already have wires are kept, and only
# the workers with violations are ripped up.
#
# The router's own schedule follows the first pass with two more passes that
# reroute every net (run route-2: 25,712 violations after the first pass,
# 3,276 and 2,138 after those two, 31 after the first repair pass; run
# route-3: 65 minutes for the first pass and 86 for the second on twelve
# threads). Stopping after the first pass saves those two reroutes and gives
# a checkpoint from which a stopped run resumes.
source flow/config.tcl
read_db $build/groute/$design.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -droute_end_iter 0 -output_drc $build/route_first/drc.rpt -verbose 1
write_db $build/route_first/$design.odb
