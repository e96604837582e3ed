# Floorplan: core, macros, blockages, pins, taps, scan flops and power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_platform
read_verilog $results_dir/1_synth.v
link_design $design_top
read_constraints

# Core size
# The outline was fixed at RTL freeze from 54% starting utilization of that synthesis, and the
# base layers keep it, so later syntheses of the same RTL get the same die. The utilization that
# the outline gives this netlist is reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# Macro columns
# The plan was drawn on a 152 x 198 um core. The lane arrays take the slack in width
# and the middle band the slack in height, while the memories keep their sizes.
proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one macro in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {wrapper} {
    set master [[macro_of $wrapper] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macros abut each other or the core edge exactly, or else stand on the site grid in x.
# In y they stand on a 2.16 um grid, which holds both the 0.27 um rows and the
# 0.048 um M4 tracks of their pins.
set macro_grid_y 2.16
proc snap {value grid {direction nearest}} {
    set steps [expr {$value / $grid}]
    switch $direction {
        down { set steps [expr {floor($steps + 1e-9)}] }
        up { set steps [expr {ceil($steps - 1e-9)}] }
        default { set steps [expr {round($steps)}] }
    }
    expr {$steps * $grid}
}

# A free-standing macro with its pins west is moved east by whole sites until an M5 track runs
# 18 nm inside its pin edge, as it does at the pins of the abutting columns. With the track 12 nm
# inside, the router left cut-spacing and end-of-line faults at every pin of u_line_buffer_3 and u_pool_scale.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
proc pin_track {x} {
    global dbu site_width m5_origin m5_step
    set inset [expr {round(0.018 * $dbu)}]
    set edge [expr {round($x * $dbu)}]
    set step [expr {round($site_width * $dbu)}]
    for {set tries 0} {$tries < 16} {incr tries} {
        if {($edge + $inset - $m5_origin) % $m5_step == 0} {
            return [expr {double($edge) / $dbu}]
        }
        incr edge $step
    }
    error "floorplan: no site puts an M5 track 18 nm inside the pins at x $x"
}

lassign [macro_size u_weights_expansion] weights_width weights_height
lassign [macro_size u_line_buffer_0] line_width line_height
lassign [macro_size u_pool_scale] pool_width pool_height

if {$depthwise_region_width eq ""} {
    set weights_x [snap [expr {$x0 + 70.0 * $core_width / 152.0}] $site_width]
} else {
    # The lane arrays take the width that the depthwise region leaves. The line buffers' pins
    # face east, so the column then moves east by whole sites until an M5 track runs 18 nm inside
    # their pin edge; with the track 12 nm inside, the router left 1,157 faults at those pins.
    set weights_x [snap [expr {$x1 - 2 * $weights_width - $line_width - $depthwise_region_width}] $site_width down]
    set line_east [expr {[pin_track [expr {$weights_x + $weights_width + $line_width - 0.036}]] + 0.036}]
    set weights_x [expr {round(($line_east - $weights_width - $line_width) * $dbu) / double($dbu)}]
}
set line_x [expr {$weights_x + $weights_width}]
set reduce_x [expr {$line_x + $line_width}]
set gate_channel 15.1
set gate_expand_x [pin_track [snap [expr {$reduce_x + $weights_width + $gate_channel}] $site_width up]]
if {$south_memories_abut} {
    # u_weights_reduce abuts u_weights_projection under the line buffer column, and
    # u_weights_gate_expand the core's east edge, so that no strip of rows between them is lost
    # to a blockage and the gate channel takes the width
    set reduce_x $line_x
    set gate_expand_x [expr {$x1 - $weights_width}]
}
set pool_x [pin_track [snap [expr {$line_x + $line_width + $pin_side_clearance}] $site_width up]]
set depthwise_x [expr {$x1 - $weights_width}]
set top_y [snap [expr {$y1 - $weights_height}] $macro_grid_y down]

# u_pool_scale stands just clear of the south memories, with line buffer 3 on top of it
set pool_y [snap [expr {$y0 + $weights_height + 1.0}] $macro_grid_y up]
set line_3_y [snap [expr {$pool_y + $pool_height}] $macro_grid_y up]

set macro_plan [list \
    u_weights_expansion   $weights_x     $top_y R0 \
    u_weights_depthwise   $depthwise_x   $top_y R0 \
    u_weights_projection  $weights_x     $y0 R0 \
    u_weights_reduce      $reduce_x      $y0 MY \
    u_weights_gate_expand $gate_expand_x $y0 R0 \
    u_pool_scale          $pool_x        $pool_y R0 \
    u_line_buffer_3       $pool_x        $line_3_y R0]

# Line buffers 0 to 2 are stacked down from the top edge, 0 at the top
set line_y $y1
foreach index {0 1 2} {
    set line_y [snap [expr {$line_y - $line_height}] $macro_grid_y down]
    lappend macro_plan u_line_buffer_$index $line_x $line_y MY
}

if {$gate_expand_x + $weights_width > $x1 || $pool_x + $pool_width + $pin_side_clearance > $depthwise_x} {
    error [format "floorplan: the macro columns do not fit a core %.3f um wide (u_weights_gate_expand %.3f to %.3f, u_pool_scale %.3f to %.3f and u_weights_depthwise at %.3f)" \
        $core_width $gate_expand_x [expr {$gate_expand_x + $weights_width}] $pool_x [expr {$pool_x + $pool_width}] $depthwise_x]
}

foreach {wrapper x y orientation} $macro_plan {
    set macro [macro_of $wrapper]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    $macro setPlacementStatus FIRM
}

# Hard blockages over every strip between a macro and its neighbour or the core edge that is too narrow for taps
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}
set strips {}
foreach box $boxes {
    lassign $box left bottom right top
    foreach {gap strip} [list \
        [expr {$left - $x0}] [list $x0 $bottom $left $top] \
        [expr {$x1 - $right}] [list $right $bottom $x1 $top] \
        [expr {$bottom - $y0}] [list $left $y0 $right $bottom] \
        [expr {$y1 - $top}] [list $left $top $right $y1]] {
        if {$gap > 1e-6 && $gap < $min_tap_row_width} {
            lappend strips $strip
        }
    }
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        set gap_x [expr {$other_left - $right}]
        set gap_y [expr {$other_bottom - $top}]
        set low [expr {max($bottom, $other_bottom)}]
        set high [expr {min($top, $other_top)}]
        if {$high > $low && $gap_x > 1e-6 && $gap_x < $min_tap_row_width} {
            lappend strips [list $right $low $other_left $high]
        }
        set low [expr {max($left, $other_left)}]
        set high [expr {min($right, $other_right)}]
        if {$high > $low && $gap_y > 1e-6 && $gap_y < $min_tap_row_width} {
            lappend strips [list $low $top $high $other_bottom]
        }
    }
}
foreach strip [lsort -unique $strips] {
    create_blockage -region $strip
    puts [format "Floorplan: hard blockage %.3f %.3f %.3f %.3f" {*}$strip]
}

# Rows under a blockage are cut away too, so that no tap stands where no cell may go
foreach strip [lsort -unique $strips] {
    lassign [lmap value $strip { expr {round($value * $dbu)} }] left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set step [$site getWidth]
        set pieces {}
        if {[$box xMin] < $left} {
            lappend pieces [$box xMin] [expr {([$box xMin] + (($left - [$box xMin]) / $step) * $step)}]
        }
        if {[$box xMax] > $right} {
            set start [expr {[$box xMax] - (([$box xMax] - $right) / $step) * $step}]
            lappend pieces $start [$box xMax]
        }
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set index 0
        foreach {start end} $pieces {
            set sites [expr {($end - $start) / $step}]
            if {$sites * $step >= $min_row_width * $dbu} {
                odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $step
            }
            incr index
        }
    }
}

# Rows, halos and taps
# Taps double as end caps, so every row piece has a tap at each end and the narrow channels keep their rows.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width

# Pins
# Release 1.0 placed the pins by interface (streams on the west edge, clock and sideband on the
# south edge) with the pin placer, whose order within an edge follows the netlist. The base
# layers keep those shapes, so every pin is placed where the release-1.0 abstract has it.
# pin_placement.tcl is generated from that abstract by scripts/pin_placement_from_lef.py.
# On a die of another height the west edge's pins move with the middle of the edge, by whole
# 0.096 um steps so that they stay on their tracks, and the south edge's stay at its west end.
set pin_file [open [file join [file dirname [info script]] pin_placement.tcl]]
set pin_lines [split [read $pin_file] \n]
close $pin_file
foreach line $pin_lines {
    if {[string match "set frozen_die *" $line]} {
        eval $line
    }
}
set pin_shift_y [expr {round(($die_height - [lindex $frozen_die 1]) / 2 / 0.096) * 0.096}]
foreach line $pin_lines {
    if {![regexp {^place_pin .*-location \{(\S+) (\S+)\}} $line -> pin_x pin_y]} continue
    if {$pin_x < $core_margin} {
        set pin_y [format %.4f [expr {$pin_y + $pin_shift_y}]]
    }
    eval [regsub {\-location \{\S+ \S+\}} $line "-location {$pin_x $pin_y}"]
}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$port getName] has no place in the pin placement"
    }
}

# Scan flops and power grid
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# Results
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
write_verilog $results_dir/2_floorplan.v
report_design_area
