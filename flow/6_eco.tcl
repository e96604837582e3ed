# ECO on the routed design: repair of the last setup and hold misses

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Design and corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results_dir/5_route.odb

# Routed parasitics, extracted as the sign-off extracts them
# The constraints are read after them, because the port budgets take their reference register
# from the clock arrivals at the time the constraints are read.
read_spef $results_dir/5_route.spef
set ::clock_tree_built 1
read_constraints

# Timer settings of the layout tool's own, so that lanes are judged as the slice check times them
set hook [file join [file dirname [info script]] .. tools hooks 6_eco.tcl]
if {[file exists $hook]} { source $hook }
set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# Routed timing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: routed worst setup slack [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"

# Margins
# Hold is repaired to 8 ps, the margin that flat timing at the NPU top needs inside the block,
# plus 4 ps for the nets that the ECO routes again, whose parasitics are estimates until the
# final extraction.
set setup_margin $eco_setup_margin
set hold_margin 12

# Accumulate-path slack by lane
# Within an array, the worst accumulate-path setup slack of the lanes must not differ by more
# than 25 ps. Lanes more than lane_spread below the best lane of their array get extra setup
# uncertainty on their accumulator clock pins for the setup repair, so that it raises them.
# The uncertainty is set back before anything is written. We aim 7 ps inside the limit,
# because the spread moves by up to 2 ps between builds with no lane logic changed.
source [file join [file dirname [info script]] slice_map.tcl]
set lane_spread 18.0
proc lane_accumulators {} {
    global slice_arrays slice_lanes
    set lanes {}
    foreach {array spec} $slice_arrays {
        for {set lane 0} {$lane < $slice_lanes} {incr lane} {
            set pattern [format [string map {[ ? ] ?} [dict get $spec lane]] $lane].accumulator_q*
            set cells [get_cells $pattern]
            if {![llength $cells]} { error "eco: no accumulator registers match $pattern" }
            set slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cells -filter "name == D"] { get_property $pin slack_max }]]
            dict set lanes $array $lane [list $slack [get_pins -of_objects $cells -filter "name == CLK"]]
        }
    }
    return $lanes
}
set lanes [lane_accumulators]
set lane_floors {}
dict for {array by_lane} $lanes {
    set slacks [lmap {lane entry} $by_lane { lindex $entry 0 }]
    set best [tcl::mathfunc::max {*}$slacks]
    puts [format "eco: %s lanes, accumulate-path slack %.1f to %.1f ps" $array [tcl::mathfunc::min {*}$slacks] $best]
    if {$best - [tcl::mathfunc::min {*}$slacks] > $lane_spread} { dict set lane_floors $array [expr {$best - $lane_spread}] }
}

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [dict size $lane_floors]} {
    set block [ord::get_db_block]

    # Cells and net pins before the repair
    remove_fillers
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }

    # Repair
    global_route -start_incremental

    # The clock's own setup uncertainty is read off one accumulator, by setting its pin's to 0.
    set probe [lindex [dict get $lanes [lindex [dict keys $lanes] 0] 0] 1 0]
    set probe_d [get_pins -of_objects [get_cells -of_objects $probe] -filter "name == D"]
    set before [get_property $probe_d slack_max]
    set_clock_uncertainty -setup 0 $probe
    set clock_uncertainty [expr {[get_property $probe_d slack_max] - $before}]
    set_clock_uncertainty -setup $clock_uncertainty $probe
    dict for {array floor} $lane_floors {
        dict for {lane entry} [dict get $lanes $array] {
            set_clock_uncertainty -setup [expr {$clock_uncertainty + $floor}] [lindex $entry 1]
        }
    }
    repair_timing -setup -setup_margin $setup_margin
    dict for {array floor} $lane_floors {
        dict for {lane entry} [dict get $lanes $array] {
            set_clock_uncertainty -setup $clock_uncertainty [lindex $entry 1]
        }
    }
    repair_timing -hold -hold_margin $hold_margin

    # The cells that stay are locked, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $cells_before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of every net whose pins changed or whose cells were moved or resized
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]
                || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            dict set changed_cells $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1 }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $changed_cells] cells new, moved or resized, $rerouted nets to route again"

    # Fill again, then route the changes
    set fill_cells {}
    foreach flavour {L SL} {
        lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
        foreach size {1 2 4 6 10} { lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour }
    }
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/6_eco_drc.rpt -or_seed $random_seed -verbose 1
    set report [open $reports_dir/6_eco_drc.rpt]
    puts "eco: [regexp -all {violation type} [read $report]] violations left by the router"
    close $report
    check_placement -verbose -report_file_name $reports_dir/6_eco_check_placement.rpt
} else {
    puts "eco: nothing to repair"
}

write_db $results_dir/6_eco.odb
write_def $results_dir/6_eco.def

# Timing after the ECO, with the repaired nets on estimates
report_worst_slack -max
report_worst_slack -min
report_tns
