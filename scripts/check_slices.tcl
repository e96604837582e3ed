# Bit slices of the routed block: register places, and accumulate-path setup slack by lane at SS

set lane_spread_limit 25.0

proc fail {message} {
    puts "FAIL slices: $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    source [file join [file dirname [info script]] .. flow slice_map.tcl]
    set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results_dir/6_final.def"}]
    set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$results_dir/6_final.spef"}]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
    read_def $def_file
    set ::clock_tree_built [expr {$spef_file ne "placement"}]
    read_sdc $sdc_func
    # CHECK_SPEF=placement estimates the wires of a placed DEF instead, for the spread at placement
    if {$spef_file eq "placement"} {
        set_flow_rc
        estimate_parasitics -placement
    } else {
        read_spef $spef_file
    }
} message]} {
    fail "cannot run: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lane registers by the map's name pattern: LANE.REGISTER[bits]
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {array spec} $slice_arrays {
        set prefix [string map {. \\. [ \\[ ] \\]} [dict get $spec lane]]
        set pattern "^[string map {%d (\\d+)} $prefix]\\.(\\w+?)\\\["
        if {[regexp $pattern $name -> lane register] && $register in [concat {*}[dict get $spec rows]]} {
            dict lappend registers $array,$lane [list $register $inst]
        }
    }
}

# Each lane's column, by the map: lane j spans slice_width from the memory's west edge,
# less slice_gap and all columns, and slice_height up from the memory's bottom edge.
set outside {}
set placed 0
set summary {}
foreach {array spec} $slice_arrays {
    set memory ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "[dict get $spec memory].*" [$inst getName]]} { set memory $inst }
    }
    if {$memory eq ""} { fail "no macro [dict get $spec memory] in $def_file" }
    set memory_box [$memory getBBox]
    set slice_width [slice_column_width [expr {[$memory_box xMin] / double($dbu)}] [expr {[[$block getCoreArea] xMin] / double($dbu)}]]
    set west [expr {[$memory_box xMin] / double($dbu) - $slice_gap - $slice_lanes * $slice_width}]
    set bottom [expr {[$memory_box yMin] / double($dbu)}]
    set top [expr {$bottom + $slice_height}]

    set lane_slacks {}
    for {set lane 0} {$lane < $slice_lanes} {incr lane} {
        if {![dict exists $registers $array,$lane]} { fail "no registers of $array lane $lane in $def_file" }
        set left [expr {$west + $lane * $slice_width}]
        set right [expr {$left + $slice_width}]
        set worst ""
        foreach entry [dict get $registers $array,$lane] {
            lassign $entry register inst
            incr placed
            set box [$inst getBBox]
            if {[$box xMin] < round($left * $dbu) || [$box xMax] > round($right * $dbu)
                    || [$box yMin] < round($bottom * $dbu) || [$box yMax] > round($top * $dbu)} {
                lappend outside [format "%s at (%.3f, %.3f), column %.3f to %.3f" [$inst getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $left $right]
            }
            if {$register eq "accumulator_q"} {
                set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] slack_max]
                if {$slack eq "" || $slack eq "INF"} { fail "[$inst getName] has no setup check" }
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { fail "no accumulator_q register in $array lane $lane" }
        lappend lane_slacks $worst
    }
    set spread [expr {[tcl::mathfunc::max {*}$lane_slacks] - [tcl::mathfunc::min {*}$lane_slacks]}]
    puts [format "%s: accumulate-path worst setup slack by lane (ps): %s" $array [join [lmap slack $lane_slacks { format %.1f $slack }]]]
    lappend summary [format "%s spread %.1f ps" $array $spread]
    dict set spreads $array $spread
}

foreach line [lrange $outside 0 9] { puts "outside its column: $line" }
set widest [tcl::mathfunc::max {*}[dict values $spreads]]
set verdict [expr {![llength $outside] && $widest <= $lane_spread_limit ? "PASS" : "FAIL"}]
puts [format "%s slices: %d of %d registers outside their column, %s (limit %.0f ps)" \
    $verdict [llength $outside] $placed [join $summary ", "] $lane_spread_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
