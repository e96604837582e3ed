# Functional ECO on a copy of a routed block: new cells next to their logic, the touched nets routed again

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set eco_dir [file normalize $::env(ECO_DIR)]
set eco_change [file normalize $::env(ECO_CHANGE)]

# Design and corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $eco_dir/start.odb
read_spef $eco_dir/start.spef
set ::clock_tree_built 1
read_constraints
set hook [file join [file dirname [info script]] .. tools hooks 6_eco.tcl]
if {[file exists $hook]} { source $hook }
set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
puts [format "logic eco: before the change, worst setup slack %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Cells and net pins before the change
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Edits for the change script
proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "logic eco: no instance $name" }
    return $inst
}

# The one register whose name matches a pattern
proc eco_register {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} { error "logic eco: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "logic eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "logic eco: [$inst getName] drives nothing"
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "logic eco: no net $name" }
    return $net
}

# Loads of a net: its input pins, as instance/pin
proc eco_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

set eco_new_cells {}
proc eco_new_cell {master_name name} {
    global eco_new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "logic eco: no cell $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend eco_new_cells $inst
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "logic eco: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# A gate between a net and the loads given (all of them by default): the gate's first input
# takes the net, its other inputs the nets given, and its output the loads
proc eco_insert_gate {net master_name name other_inputs {loads ""}} {
    if {$loads eq ""} { set loads [eco_loads $net] }
    set gate [eco_new_cell $master_name $name]
    set output [eco_new_net ${name}_y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    eco_connect $gate A $net
    foreach {pin other} $other_inputs { eco_connect $gate $pin $other }
    eco_connect $gate Y $output
    return $gate
}

# Loads of a net that were there before the change move to another net; new cells keep theirs
proc eco_move_loads {old_net new_net} {
    global cells_before
    set moved 0
    foreach iterm [eco_loads $old_net] {
        if {![dict exists $cells_before [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $new_net
        incr moved
    }
    if {!$moved} { error "logic eco: [$old_net getName] has no load to move" }
}

# A new cell's first place: the mean of the placed cells that it connects to
proc eco_place_near {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [eco_centre $other_inst] other_x other_y
            incr sum_x $other_x
            incr sum_y $other_y
            incr count
        }
    }
    if {!$count} { return 0 }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

# Every new cell at its first place, those next to placed cells first
proc eco_place_new_cells {} {
    global eco_new_cells
    set unplaced [lmap inst $eco_new_cells { expr {[$inst getPlacementStatus] in {NONE UNPLACED} ? $inst : [continue]} }]
    while {[llength $unplaced]} {
        set left [lmap inst $unplaced { expr {[eco_place_near $inst] ? [continue] : $inst} }]
        if {[llength $left] == [llength $unplaced]} { error "logic eco: [llength $left] new cells connect to no placed cell" }
        set unplaced $left
    }
}

# Leaf clock nets reached from core_clk through buffers and inverters alone
proc eco_ungated_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"
                    && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {!$registers} continue
        set current $net
        set gated 0
        while {1} {
            set driver ""
            foreach iterm [$current getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} break
            set master [[$driver getInst] getMaster]
            if {[string match ICG* [$master getName]]} { set gated 1; break }
            set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            if {$input eq "" || [$input getNet] eq "NULL"} break
            set current [$input getNet]
        }
        if {!$gated && [llength [$current getBTerms]]} { lappend leaves $net }
    }
    return $leaves
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net among those given whose loads lie nearest a point, by the mean of their places
proc eco_nearest_net {nets point} {
    lassign $point x y
    set best ""
    set best_distance ""
    foreach net $nets {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [eco_loads $net] {
            lassign [eco_centre [$iterm getInst]] load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
            incr count
        }
        if {!$count} continue
        set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "logic eco: no net to choose from" }
    return $best
}

# Scan chains as stitched, from the chain table
set chain_rows {}
set table [open $eco_dir/scan_chains.tsv]
gets $table chain_header
while {[gets $table line] >= 0} { lappend chain_rows [split $line \t] }
close $table

# A new scan flop joins the chain of the nearest stitched flop, in front of it: it takes that
# flop's scan input and drives it from its own output, and the table grows by one row.
proc eco_stitch {flop point} {
    global chain_rows
    lassign $point x y
    set best ""
    foreach row $chain_rows {
        set inst [[ord::get_db_block] findInst [lindex $row 2]]
        if {$inst eq "NULL"} continue
        lassign [eco_centre $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_inst $inst
            set best_distance $distance
        }
    }
    lassign $best chain position
    eco_connect $flop SI [eco_pin_net $best_inst SI]
    eco_connect $flop SE [eco_pin_net $best_inst SE]
    eco_connect $best_inst SI [eco_output_net $flop]
    set rows {}
    foreach row $chain_rows {
        lassign $row row_chain row_position name
        if {$row_chain == $chain && $row_position == $position} { lappend rows [list $chain $position [$flop getName]] }
        if {$row_chain == $chain && $row_position >= $position} { set row [list $chain [expr {$row_position + 1}] $name] }
        lappend rows $row
    }
    set chain_rows $rows
    puts "logic eco: [$flop getName] joins chain $chain at position $position, in front of [$best_inst getName]"
}

# The change
global_route -start_incremental
set eco_swept {}
source $eco_change

# Dead gates: combinational cells whose outputs no longer drive anything, swept until none is left.
# Spare cells (dont_touch) and tie cells stay.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isSequential] || [$master getType] ne "CORE"
                || [string match TIE* [$master getName]] || [dict exists $eco_swept [$inst getName]]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [eco_loads $net]] || [llength [$net getBTerms]])} { set used 1 }
        }
        if {$used || ![dict exists $cells_before [$inst getName]]} continue
        dict set eco_swept [$inst getName] [$master getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        set swept 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
    }
}
puts "logic eco: [llength $eco_new_cells] cells added, [dict size $eco_swept] swept: [dict keys $eco_swept]"

# Legalizing, with every cell that was there before the round locked, so that only new and resized
# cells move; then the wires of every net whose pins changed or whose cells are new or resized go,
# and the router takes them again
set fill_cells {}
foreach flavour {L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
    foreach size {1 2 4 6 10} { lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour }
}
set rerouted {}
proc eco_route {round} {
    global block eco_dir random_seed fill_cells rerouted round_cells round_pins
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $round_cells $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $round_cells $name] || [dict get $round_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            dict set changed_cells $name 1
        }
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        set touched [expr {![dict exists $round_pins [$net getName]] || [dict get $round_pins [$net getName]] ne $pins}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1 }
        }
        if {!$touched} continue
        if {[lsearch -exact $rerouted [$net getName]] < 0} { lappend rerouted [$net getName] }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    puts "logic eco: round $round, [dict size $changed_cells] cells new, moved or resized, $count nets to route again"

    filler_placement $fill_cells
    global_connect
    global_route -end_incremental

    # On a routed block the router can stop with DRT-1231, a pin without an access point, on a
    # net that the change did not touch. The wires of every net on that pin's cell are then
    # destroyed and the route runs once more.
    set route_options [list -output_drc $eco_dir/7_logic_eco_drc_$round.rpt -or_seed $random_seed -verbose 1]
    if {[catch { detailed_route {*}$route_options } message]} {
        if {![regexp {DRT-1231} $message]} { error $message }
        set nets {}
        foreach name [lsort -unique [regexp -all -inline {[^ /]+(?=/[A-Za-z0-9]+\M)} $message]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    lappend nets [$net getName]
                }
            }
        }
        if {![llength $nets]} { error "logic eco: no cell named in the router's stop: $message" }
        puts "logic eco: DRT-1231, [llength $nets] nets routed again"
        detailed_route {*}$route_options
    }
    set report [open $eco_dir/7_logic_eco_drc_$round.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    puts "logic eco: round $round, $violations violations left by the router"
    if {$violations > 0} { error "logic eco: the router left $violations violations" }
}

# Cells and pins at the start of a round
proc eco_round_start {} {
    global block round_cells round_pins
    set round_cells {}
    foreach inst [$block getInsts] {
        dict set round_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set round_pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set round_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
}

# Extraction and timing of the routed block as it stands
proc eco_timing {label} {
    global eco_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/7_logic_eco_$label.spef
    read_spef $eco_dir/7_logic_eco_$label.spef
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "logic eco: %s, worst setup slack %.1f ps, hold %.1f ps" $label $setup $hold]
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    return [list $setup $hold]
}

# Round 1: the change's cells next to their logic
set round_cells $cells_before
set round_pins $pins_before
eco_place_new_cells
eco_route change
foreach inst $eco_new_cells {
    lassign [eco_centre $inst] x y
    puts [format "logic eco: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
lassign [eco_timing change] setup_slack hold_slack
if {[info procs eco_report] ne ""} { eco_report }

# Round 2: repair of what misses the layout's margins, which only the change's paths can do after
# round 1. Sizes keep their footprint and no cell moves, so that release 1.5's placement stays;
# hold repair pads only the ends that miss.
set hold_margin 12
if {$setup_slack < $eco_setup_margin || $hold_slack < $hold_margin} {
    eco_round_start
    remove_fillers
    global_route -start_incremental
    if {$setup_slack < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_cell_moves
    }
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -match_cell_footprint -skip_cell_moves
    eco_route repair
    lassign [eco_timing repair] setup_slack hold_slack
}

# Database, DEF and the chain table
write_db $eco_dir/7_logic_eco.odb
write_def $eco_dir/7_logic_eco.def
set table [open $eco_dir/scan_chains.tsv w]
puts $table $chain_header
foreach row [lsort -index 1 -integer [lsort -index 0 -integer $chain_rows]] { puts $table [join $row \t] }
close $table

# Change record: cells added, removed and resized, nets routed again
set record [open $eco_dir/change.tsv w]
puts $record "kind\tname\tcell"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    if {![dict exists $cells_before $name]} {
        puts $record "added\t$name\t$master"
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        puts $record "resized\t$name\t$master"
    } elseif {[lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts $record "moved\t$name\t$master"
    }
}
dict for {name master} $eco_swept { puts $record "removed\t$name\t$master" }
foreach name $rerouted { puts $record "rerouted\t$name\t" }
close $record
