source flow/lib/open.tcl
source flow/lib/reports.tcl

# Detailed routing is most of the back end's run time, so it takes twelve threads unless
# ROUTE_THREADS says otherwise. The tile took 36 GB at eight (R30) and 38 GB at twelve (R29),
# so nothing else large may run beside it.
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads

read_libraries $slow_corner
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $lowest_signal_layer-$max_routing_layer -clock $clock_layers

# detailed routing, on the global route's guides kept in the database
# ASAP7's technology LEF has no antenna rules, so no diodes are inserted.
# The iterations are capped, so that a run that does not converge still ends with a database
# and a count of what is left for the repair stage.
detailed_route -output_drc $report_dir/5_route.drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter 16
write_stage 5_route
