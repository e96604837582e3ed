# Routing: global route, repair, detailed route, antennas and fill

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Design and corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints

# Layers
# Clock nets above the leaves (trunk, H-tree and the upper tree levels) stay on M5 and M6,
# under the trunk's wide rule where they have it. Leaf nets route as signals.
set_routing_layers -signal $signal_layers -clock M5-M6

# Capacity held back for the detailed router: more on the crowded lower layers, little
# above, where the weight buses cross the macros on M5 to M7.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# Global route, which must end without overflow
# The router stops on overflow by itself. Where it only reports it, the total of its final
# congestion table decides.
set failed [catch {
    with_output_to_variable global_log {
        global_route -congestion_iterations 100 -congestion_report_file $reports_dir/5_congestion.rpt -verbose
    }
} message]
puts $global_log
set overflow [lindex [regexp -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_log] 1]
if {$failed || ($overflow ne "" && $overflow > 0)} {
    puts "routing: global route left overflow ([expr {$failed ? $message : "$overflow tracks"}]), see $reports_dir/5_congestion.rpt"
    exit 1
}

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas on the global routes
# The kit has no diode cell, so any repair is by metal bridges.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# Fill every row; the taps stay
# The decap cells carry M1, so they go in ahead of the detailed route, which then routes
# around them.
set fill_cells {}
foreach flavour {L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
    foreach size {1 2 4 6 10} { lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/5_check_placement.rpt

# Detailed route
detailed_route -output_drc $reports_dir/5_route_drc.rpt -or_seed $random_seed -verbose 1
check_antennas -report_file $reports_dir/5_antennas.rpt
set report [open $reports_dir/5_route_drc.rpt]
puts "routing: [regexp -all {violation type} [read $report]] violations left by the router"
close $report

# The database and DEF go out before any extraction, which would drop the router's patches.
# The routed parasitics come from the DEF, in a step of their own.
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def
report_design_area
