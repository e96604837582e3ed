# Placement: slices, global placement, scan chains, repair, detailed placement and spares

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_platform
read_db $results_dir/2_floorplan.odb
read_constraints

source [file join [file dirname [info script]] slices.tcl]

# Port buffers, so that every switching port has a cell of its own at the edge
buffer_ports -inputs -outputs

set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -density $place_density -random_seed $random_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# Placement repair to the constraints' design rules; the fanout limit also builds the scan_en tree
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement -random_seed $random_seed

# Spare cell groups, placed into the legal placement
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose -report_file_name $reports_dir/3_check_placement.rpt

# Once the chains are stitched and the spares in, constraints that leave an endpoint or a port open stop the flow
check_setup -verbose > $reports_dir/3_check_setup.rpt
if {[file size $reports_dir/3_check_setup.rpt] > 0} {
    error "placement: check_setup found gaps, see $reports_dir/3_check_setup.rpt"
}

# Supplies of the port buffers and repair cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/3_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# Congestion estimate: a global route after the database is written, which is not kept
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers
global_route -allow_congestion -congestion_report_file $reports_dir/3_place_congestion.rpt
