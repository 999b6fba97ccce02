# Detailed route, first pass
source flow/config.tcl
read_db $build/groute/$design.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router's schedule follows its first pass with two passes that reroute
# every net (65 and 86 minutes in run route-3). We stop after the first pass
# and save it, and flow/route.tcl resumes in the router's incremental mode,
# which keeps the wires and repairs only the workers that hold violations.
detailed_route -droute_end_iter 0 -output_drc $build/route_first/drc.rpt -verbose 1
write_db $build/route_first/$design.odb
