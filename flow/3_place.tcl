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
global_placement -timing_driven {*}[expr {$place_routability_driven ? "-routability_driven" : ""}] \
    -density $place_density -random_seed $random_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# Input buffers at the pins
# Each input port, the scan inputs too, drives one buffer that stands at its pin, so that the
# port's own net is short. A Liberty view holds a port's net as one pin capacitance, and on the
# long nets of unbuffered scan inputs that made the views kinder than the block.
if {$port_buffers_at_pins} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set added 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || [$port getName] eq "core_clk"} continue
        set net [$port getNet]
        if {$net eq "NULL" || ![$net getITermCount]} continue
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
            incr moved
        } else {
            set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name port_input -net_name port_input]
            set buffer [$block findInst [get_full_name $buffer]]
            incr added
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        # Repair leaves the short port net alone. Hold delay then goes on the buffer's branches
        # that need it, and not in front of the setup paths that share the port.
        $net setDoNotTouch 1
    }
    puts "placement: $moved input buffers moved to their pins, $added added"
}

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
