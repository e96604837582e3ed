# Floorplan and scan targets of a placed peipus_se: utilization, keep-outs, pin sides, macro orientation,
# chains and routing layers. Reads the placed DEF ($DEF) with the synthesized netlist beside it ($RESULTS).

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# A miss listed in signoff/pending under floorplan_NAME is still printed as a failure, but it
# fails the check only when the row is stale: items of that name were judged and none failed.
set open_rows {}
set pending_file [file join $flow_root signoff pending]
if {[file exists $pending_file]} {
    set file [open $pending_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^floorplan_(\w+)\s} $line -> name]} { dict set open_rows $name 0 }
    }
    close $file
}

set failures 0
proc result {name passed text} {
    global failures open_rows
    if {$passed} {
        puts "PASS  $name: $text"
        if {[dict exists $open_rows $name] && [dict get $open_rows $name] ne "failed"} { dict set open_rows $name passed }
    } elseif {[dict exists $open_rows $name]} {
        puts "FAIL  $name: $text (open, signoff/pending row floorplan_$name)"
        dict set open_rows $name failed
    } else {
        puts "FAIL  $name: $text"
        incr failures
    }
}

# A check that cannot read its inputs fails as a whole
if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(DEF)
} message]} {
    puts "FAIL  inputs: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Start utilization: synthesized cells and macros over the core
set netlist $results_dir/1_synth.v
set synth_area 0.0
set counted 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\S+\s+\($} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL"} {
            set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr counted
        }
    }
}
close $file
set start [expr {$synth_area / ($core_width * $core_height)}]
set start_text [format "%.1f%% at the start (%d cells and macros of %s, %.1f um2 over a %.2f x %.2f um core)" \
    [expr {100 * $start}] $counted [file tail $netlist] $synth_area $core_width $core_height]
if {$outline_exact || $outline_goal_area ne ""} {
    if {!$counted} { result utilization 0 "no cell or macro of $netlist is in the libraries" }
    puts "INFO  utilization: $start_text, not held to a target, since the outline is [expr {$outline_exact ? "fixed" : "bounded by goals"}]"
} else {
    result utilization [expr {$counted > 0 && abs($start - $start_utilization) <= 0.005}] \
        "$start_text, target [format %.0f [expr {100 * $start_utilization}]]%"
}

# Outline to the database unit: the die at the origin, and the core inside core_margin on every side
if {$outline_exact} {
    set planned_die [lmap value [list 0 0 $die_width $die_height] { expr {round($value * $dbu)} }]
    set planned_core [lmap value [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] {
        expr {round($value * $dbu)}
    }]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    result outline [expr {$die_box eq $planned_die}] \
        [format "die (%.3f %.3f) to (%.3f %.3f) um, %.3f x %.3f um, planned %.3f x %.3f um" \
            {*}[lmap value $die_box { um $value }] [um [$die dx]] [um [$die dy]] $die_width $die_height]
    result outline [expr {$core_box eq $planned_core}] \
        [format "core (%.3f %.3f) to (%.3f %.3f) um, planned (%.3f %.3f) to (%.3f %.3f) um" \
            {*}[lmap value $core_box { um $value }] {*}[lmap value $planned_core { um $value }]]
}
if {$outline_goal_area ne ""} {
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    set aspect [expr {double([$die dy]) / [$die dx]}]
    lassign $outline_goal_aspect aspect_low aspect_high
    result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && $die_area <= $outline_goal_area}] \
        [format "die %.3f x %.3f um at (%.3f, %.3f), %.1f um2, at most %.0f" [um [$die dx]] [um [$die dy]] \
            [um [$die xMin]] [um [$die yMin]] $die_area $outline_goal_area]
    result outline [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
        [format "die height over width %.4f, from %.2f to %.2f" $aspect $aspect_low $aspect_high]
    set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
        [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
    result outline [expr {[lsort -unique $margins] eq [list [expr {round($core_margin * $dbu)}]]}] \
        [format "core %.3f x %.3f um, %s um inside the die on each side, planned %.2f" $core_width $core_height \
            [join [lmap value $margins { format %.3f [um $value] }] /] $core_margin]
} else {
    set aspect [expr {$core_height / $core_width}]
    result aspect [expr {abs($aspect - $aspect_ratio) <= 0.01}] [format "core height over width %.3f, target %.2f" $aspect $aspect_ratio]
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO  utilization after placement: %.1f%%, taps, buffers and repair included" \
    [expr {100 * $placed_area / ($core_width * $core_height)}]]

# Macro orientation and grid
# Pins of every macro are on its west edge in R0 and on its east edge in MY.
set planned_orientation {
    u_weights_expansion R0 u_weights_depthwise R0 u_weights_projection R0 u_weights_reduce MY
    u_weights_gate_expand R0 u_pool_scale R0 u_line_buffer_0 MY u_line_buffer_1 MY u_line_buffer_2 MY
    u_line_buffer_3 R0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach {wrapper orientation} $planned_orientation {
    set found [lsearch -all -inline -glob [lmap macro $macros { $macro getName }] "$wrapper.*"]
    if {[llength $found] != 1} {
        result orientation 0 "$wrapper holds [llength $found] macros"
        continue
    }
    set macro [$block findInst [lindex $found 0]]
    set box [$macro getBBox]
    set on_rows [expr {abs(fmod([um [expr {[$box yMin] - [$core yMin]}]] + 1e-6, $row_height)) < 2e-6}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    result orientation [expr {[$macro getOrient] eq $orientation && $on_rows && $inside && $fixed}] \
        [format "%s %s at (%.3f, %.3f), planned %s, on the row grid %s, inside the core %s, fixed %s" \
            $wrapper [$macro getOrient] [um [$box xMin]] [um [$box yMin]] $orientation \
            [expr {$on_rows ? "yes" : "no"}] [expr {$inside ? "yes" : "no"}] [expr {$fixed ? "yes" : "no"}]]
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            result orientation 0 "[$first getName] overlaps [$second getName]"
        }
    }
}

# Keep-outs
# Obstacles are macros and hard placement blockages; the core edge bounds everything.
set obstacles {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$macro getName]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
}
foreach macro $macros {
    set box [$macro getBBox]
    set low [$box yMin]
    set high [$box yMax]
    if {[$macro getOrient] eq "MY"} {
        set edge [$box xMax]
        set clear [expr {[$core xMax] - $edge}]
        foreach other [concat $obstacles $blockages] {
            lassign $other left bottom right top
            if {$bottom < $high && $top > $low && $left >= $edge} {
                set clear [expr {min($clear, $left - $edge)}]
            }
        }
    } else {
        set edge [$box xMin]
        set clear [expr {$edge - [$core xMin]}]
        foreach other [concat $obstacles $blockages] {
            lassign $other left bottom right top
            if {$bottom < $high && $top > $low && $right <= $edge} {
                set clear [expr {min($clear, $edge - $right)}]
            }
        }
    }
    result keep-out [expr {[um $clear] >= $pin_side_clearance - 0.01}] \
        [format "%s has %.2f um of open rows before its pin side, at least %.1f" [$macro getName] [um $clear] $pin_side_clearance]
}

# Every gap under the tap limit beside a macro is blocked and has no row
proc covered {gap} {
    global blockages
    lassign $gap left bottom right top
    foreach blockage $blockages {
        lassign $blockage block_left block_bottom block_right block_top
        if {$block_left <= $left && $block_right >= $right && $block_bottom <= $bottom && $block_top >= $top} {
            return 1
        }
    }
    return 0
}
set narrow {}
foreach first $obstacles {
    lassign $first left bottom right top name
    set candidates {}
    foreach {gap strip} [list \
        [expr {$left - [$core xMin]}] [list [$core xMin] $bottom $left $top] \
        [expr {[$core xMax] - $right}] [list $right $bottom [$core xMax] $top] \
        [expr {$bottom - [$core yMin]}] [list $left [$core yMin] $right $bottom] \
        [expr {[$core yMax] - $top}] [list $left $top $right [$core yMax]]] {
        if {$gap > 0 && [um $gap] < $min_tap_row_width} {
            set inside 0
            foreach other $obstacles {
                lassign $other x0 y0 x1 y1
                lassign $strip s0 t0 s1 t1
                if {$x0 < $s1 && $x1 > $s0 && $y0 < $t1 && $y1 > $t0} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend narrow $strip
            }
        }
    }
    foreach second $obstacles {
        lassign $second other_left other_bottom other_right other_top
        set low [expr {max($bottom, $other_bottom)}]
        set high [expr {min($top, $other_top)}]
        set gap [expr {$other_left - $right}]
        if {$high > $low && $gap > 0 && [um $gap] < $min_tap_row_width} {
            lappend narrow [list $right $low $other_left $high]
        }
        set low [expr {max($left, $other_left)}]
        set high [expr {min($right, $other_right)}]
        set gap [expr {$other_bottom - $top}]
        if {$high > $low && $gap > 0 && [um $gap] < $min_tap_row_width} {
            lappend narrow [list $low $top $high $other_bottom]
        }
    }
}
set open {}
foreach gap [lsort -unique $narrow] {
    if {![covered $gap]} {
        lappend open [format "(%.2f %.2f %.2f %.2f)" {*}[lmap value $gap { um $value }]]
    }
}
result keep-out [expr {![llength $open]}] \
    "[llength [lsort -unique $narrow]] gaps under $min_tap_row_width um beside macros, [llength $open] without a hard blockage [join [lrange $open 0 3]]"

set rows_under 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blockage $blockages {
        lassign $blockage left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            incr rows_under
        }
    }
}
result keep-out [expr {$rows_under == 0}] "$rows_under rows run under a hard blockage"

# Pin sides
# Streams on the west edge, input above output; clock, reset, sideband and scan on the south edge.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set projection [$block findInst [lindex [lsearch -all -inline -glob [lmap macro $macros { $macro getName }] u_weights_projection.*] 0]]
set clock_west [expr {[$core xMin] + round(14.0 * $dbu)}]
set clock_east [[$projection getBBox] xMin]
set misplaced {}
set pin_count 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {[$box xMin] <= [$die xMin]}]
    set south [expr {[$box yMin] <= [$die yMin]}]
    if {[string match s_axis_* $name]} {
        set good [expr {$west && $y > $middle}]
    } elseif {[string match m_axis_* $name]} {
        set good [expr {$west && $y < $middle}]
    } elseif {$name eq "core_clk"} {
        set good [expr {$south && $x > $clock_west && $x < $clock_east}]
    } else {
        set good $south
    }
    if {!$good} {
        lappend misplaced [format "%s at (%.2f, %.2f)" $name [um $x] [um $y]]
    }
    incr pin_count
}
result pins [expr {$pin_count > 0 && ![llength $misplaced]}] \
    "[expr {$pin_count - [llength $misplaced]}] of $pin_count signal pins on their edge [join [lrange $misplaced 0 4] {, }]"

# Pin order and pitch
# Along each edge the pins keep release 1.0's order and the distances between neighbours that the
# frozen pin placement gives, wherever the die puts the cluster.
set pin_file [open [file join [file dirname [file dirname [file normalize [info script]]]] flow pin_placement.tcl]]
set frozen {}
while {[gets $pin_file line] >= 0} {
    if {[regexp {^place_pin -pin_name \{(\S+)\} .*-location \{(\S+) (\S+)\}} $line -> name x y]} {
        dict set frozen $name [list $x $y]
    }
}
close $pin_file
set placed_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || ![llength [$port getBPins]]} continue
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    dict set placed_pins [$port getName] [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set order_faults {}
foreach {edge along} {west 1 south 0} {
    set frozen_edge {}
    set placed_edge {}
    dict for {name place} $frozen {
        if {($edge eq "west") == ([lindex $place 0] < $core_margin)} {
            lappend frozen_edge [list $name [lindex $place $along]]
            if {![dict exists $placed_pins $name]} {
                lappend order_faults "$name missing"
                continue
            }
            lappend placed_edge [list $name [lindex [dict get $placed_pins $name] $along]]
        }
    }
    set frozen_edge [lsort -real -index 1 $frozen_edge]
    set placed_edge [lsort -real -index 1 $placed_edge]
    if {[lmap pin $frozen_edge { lindex $pin 0 }] ne [lmap pin $placed_edge { lindex $pin 0 }]} {
        lappend order_faults "$edge edge out of order"
        continue
    }
    set offset [expr {[lindex $placed_edge 0 1] - [lindex $frozen_edge 0 1]}]
    foreach frozen_pin $frozen_edge placed_pin $placed_edge {
        if {abs([lindex $placed_pin 1] - [lindex $frozen_pin 1] - $offset) > 0.0005} {
            lappend order_faults "[lindex $placed_pin 0] off its pitch by [format %.4f [expr {[lindex $placed_pin 1] - [lindex $frozen_pin 1] - $offset}]] um"
        }
    }
    set edge_offset($edge) $offset
}
result pins [expr {[dict size $frozen] > 0 && ![llength $order_faults]}] \
    [format "%d pins in release 1.0's order and spacing along their edges, west cluster moved %.3f um, south %.3f um %s" \
        [dict size $frozen] [expr {[info exists edge_offset(west)] ? $edge_offset(west) : 0}] \
        [expr {[info exists edge_offset(south)] ? $edge_offset(south) : 0}] [join [lrange $order_faults 0 4] {, }]]

# Routing layers
# Signals on M2 to M7, supply pins on M8 and M9 alone.
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
result layers [expr {$signal_layers eq "M2-M7"}] "signal layers in the settings: $signal_layers, target M2-M7"
set wrong {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$port getSigType] in {POWER GROUND}}]
            if {$supply ? ($level < 8) : ($level < $lowest_level || $level > $highest_level)} {
                lappend wrong "[$port getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
# Signal wiring, read from the DEF's NETS section, which a placed DEF leaves empty
set source [open $::env(DEF)]
set in_nets 0
set net_name ""
while {[gets $source line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        regexp {^\s*- (\S+)} $line -> net_name
        foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $line] {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > $highest_level} {
                lappend wrong "$net_name wired on $layer_name"
            }
        }
    }
}
close $source
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set top 0
    if {$net ne "NULL"} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    if {$top != 9} {
        lappend wrong "$supply grid tops out at level $top"
    }
}
result layers [expr {![llength $wrong]}] "[llength $wrong] pins or wires off their layers [join [lrange $wrong 0 4] {, }]"

# Scan chains
# Each chain is followed from scan_in[i] through buffers, inverters and flops to scan_out[i].
proc repeater {inst} {
    set master [$inst getMaster]
    expr {[regexp {^(BUF|INV|CKBUF|CKINV|HB)} [$master getName]] && [llength [$master getMTerms]] == 4}
}

# Input pins of kind PIN on cells of kind MASTER behind a net, through repeaters, with the inversions counted
proc reached {net master_pattern pin_name} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[string match $master_pattern [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq $pin_name} {
                lappend found [list $pin $inversions]
            } elseif {[repeater $inst]} {
                set inverting [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$inversions + $inverting}]]
                    }
                }
            }
        }
    }
    return $found
}

# The port that a net reaches through repeaters, if any
proc port_behind {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [repeater [$pin getInst]]} {
                foreach out [[$pin getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

# Free spare flops stay out of the chains
# A spare flop whose D input a change has taken off its tie cell is a functional flop, and must
# be on a chain like any other.
proc free_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![free_spare $inst]} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    while {1} {
        set next [reached $net SDFH* SI]
        if {[llength $next] != 1} {
            set end [port_behind $net]
            if {$end ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends after $length flops at [expr {$end eq "" ? "[llength $next] scan inputs" : $end}]"
            }
            break
        }
        set flop [[lindex $next 0 0] getInst]
        if {[free_spare $flop]} {
            lappend chain_faults "chain $chain takes the free spare flop [$flop getName]"
            break
        }
        dict incr scan_flops [$flop getName]
        incr length
        if {[dict get $scan_flops [$flop getName]] > 1 || [[$flop findITerm QN] getNet] eq "NULL"} {
            lappend chain_faults "chain $chain loops or stops at [$flop getName]"
            break
        }
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
}
set unchained 0
set doubled 0
dict for {name count} $scan_flops {
    if {$count == 0} {
        incr unchained
    } elseif {$count > 1} {
        incr doubled
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]

# The stitcher balances the chains to one flop. A functional change's new scan flops join the
# chain of their nearest flop, so each may add one more to the spread. A logic change's table counts
# its added flops, and a metal change's spare table the spare flops that it put into a chain.
set added_flops 0
if {[file exists $results_dir/change.tsv]} {
    set table [open $results_dir/change.tsv]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] kind name cell
        if {$kind eq "added" && [string match SDF* $cell]} { incr added_flops }
    }
    close $table
}
if {[file exists $results_dir/spare_use.tsv]} {
    set table [open $results_dir/spare_use.tsv]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] group name cell x y use
        if {[string match SDF* $cell] && [string match "*chain*" $use]} { incr added_flops }
    }
    close $table
}
set spread_limit [expr {1 + $added_flops}]
result chains [expr {![llength $chain_faults] && $unchained == 0 && $doubled == 0 && $longest - $shortest <= $spread_limit && $shortest > 0}] \
    "[llength $lengths] chains of $shortest to $longest flops (spread at most $spread_limit, $added_flops added by a change), $unchained scan flops outside every chain, $doubled in two [join $chain_faults {, }]"

# Scan enable reaches the SE pin of every scan flop, through repeaters and uninverted
set enables [reached [[$block findBTerm scan_en] getNet] SDFH* SE]
set inverted [llength [lsearch -all -index 1 -regexp $enables {[13579]$}]]
result chains [expr {[llength $enables] == [dict size $scan_flops] && $inverted == 0 && [llength $enables] > 0}] \
    "scan_en reaches [llength $enables] of [dict size $scan_flops] scan flops, $inverted of them inverted"

# Every flop is a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
result chains [expr {![llength $plain]}] "[llength $plain] flops without scan [lrange $plain 0 2]"

dict for {name state} $open_rows {
    if {$state eq "passed"} {
        puts "FAIL  pending: row floorplan_$name of signoff/pending is stale, since $name passes"
        incr failures
    }
}

set open [llength [lmap {name state} $open_rows { expr {$state eq "failed" ? $name : [continue]} }]]
if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
if {$open} {
    puts "check_floorplan: OPEN ($open listed in signoff/pending)"
} else {
    puts "check_floorplan: PASS"
}
exit 0
