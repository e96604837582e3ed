# Spare cell groups for metal-only ECOs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Placed logic cells, by name and centre
set logic_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend logic_cells [list [string map {\\ {}} [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell of a list nearest to a point, so that every group starts among placed logic
proc nearest_cell {cells x y} {
    set best {}
    set best_distance inf
    foreach cell $cells {
        lassign $cell name cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    return $best
}

# Groups by the control units
# A unit's cells are cut into equal shares along the longer side of their bounding box, and
# each share gets a group at the cell nearest its centroid.
set anchors {}
set unit_regions {}
foreach {unit prefixes count} $spare_units {
    set cells {}
    foreach cell $logic_cells {
        foreach prefix $prefixes {
            if {[string match $prefix.* [lindex $cell 0]]} {
                lappend cells $cell
                break
            }
        }
    }
    if {[llength $cells] < $count} {
        error "spares: only [llength $cells] placed cells match $prefixes"
    }

    # Region of the unit: the box of its middle 80% in each direction, so that a few cells far
    # out do not widen it
    set xs [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
    set ys [lsort -integer [lmap cell $cells { lindex $cell 2 }]]
    set low [expr {[llength $cells] / 10}]
    set high [expr {[llength $cells] - 1 - [llength $cells] / 10}]
    set region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    dict set unit_regions $unit [list [llength $cells] $region]
    lassign $region left bottom right top
    set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
    set cells [lsort -integer -index $axis $cells]
    for {set share 0} {$share < $count} {incr share} {
        set members [lrange $cells [expr {$share * [llength $cells] / $count}] \
            [expr {($share + 1) * [llength $cells] / $count - 1}]]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 1 }]] / [llength $members]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 2 }]] / [llength $members]}]
        lassign [nearest_cell $members $mean_x $mean_y] name x y
        lappend anchors [list ${unit}_$share $unit $x $y]
    }
}

# Groups over the whole core
# One group for each cell of a grid, at the logic cell nearest the centroid of the logic
# inside it. Grid cells that are mostly macro, with under a quarter of the mean count of
# logic cells, get none.
set grid_width [expr {([$core xMax] - [$core xMin]) / double($spare_grid_columns)}]
set grid_height [expr {([$core yMax] - [$core yMin]) / double($spare_grid_rows)}]
set grid_cells {}
foreach cell $logic_cells {
    lassign $cell name x y
    set column [expr {min($spare_grid_columns - 1, int(($x - [$core xMin]) / $grid_width))}]
    set row [expr {min($spare_grid_rows - 1, int(($y - [$core yMin]) / $grid_height))}]
    dict lappend grid_cells $row,$column $cell
}
set grid_mean [expr {[llength $logic_cells] / double($spare_grid_columns * $spare_grid_rows)}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        if {![dict exists $grid_cells $row,$column]} continue
        set members [dict get $grid_cells $row,$column]
        if {[llength $members] < $grid_mean / 4} continue
        set mean_x [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 1 }]] / [llength $members]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 2 }]] / [llength $members]}]
        lassign [nearest_cell $members $mean_x $mean_y] name x y
        lappend anchors [list grid_${row}_$column grid $x $y]
    }
}

# Cells of a group
# NAND inputs are tied high and all other inputs low, each at the value that does not
# control its gate, so that an ECO can take part of a gate (a NAND2 with one input moved
# is an inverter). Outputs drive a net of their own with no load, which the ECO reconnects.
# Spare flops take the clock like any register. With the clock pin tied, the layout tool's
# check_setup counts them as unclocked registers and stops the stage, and a fix that uses
# one would have to wire its clock.
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set clock_net [[$block findBTerm core_clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [expr {round(3.0 * $dbu)}]
set spares {}

set tie_loads {}
set tie_nets {}
proc tie_net {group level} {
    global block spares tie_high tie_low tie_loads tie_nets spare_tie_fanout
    set key $group,$level
    if {![dict exists $tie_loads $key] || [dict get $tie_loads $key] % $spare_tie_fanout == 0} {
        set index [expr {[dict exists $tie_loads $key] ? [dict get $tie_loads $key] / $spare_tie_fanout : 0}]
        set tie [odb::dbInst_create $block [expr {$level eq "high" ? $tie_high : $tie_low}] spare_${group}_tie_${level}_$index]
        set net [odb::dbNet_create $block spare_${group}_${level}_$index]
        [$tie findITerm [expr {$level eq "high" ? "H" : "L"}]] connect $net
        lappend spares [list $group $tie]
        dict set tie_nets $key $net
    }
    dict incr tie_loads $key
    return [dict get $tie_nets $key]
}

foreach anchor $anchors {
    lassign $anchor group unit x y
    dict for {cell count} $spare_mix {
        for {set i 0} {$i < $count} {incr i} {
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} { error "spares: no cell $cell" }
            set inst [odb::dbInst_create $block $master spare_${group}_[regsub {_ASAP7.*} $cell {}]_$i]
            foreach pin [$inst getITerms] {
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    $pin connect $clock_net
                } elseif {[$pin isInputSignal]} {
                    $pin connect [tie_net $group [expr {[string match NAND* $cell] ? "high" : "low"}]]
                } elseif {[$pin isOutputSignal]} {
                    $pin connect [odb::dbNet_create $block [$inst getName]_[[$pin getMTerm] getName]]
                }
            }
            lappend spares [list $group $inst]
        }
    }

    # Rough place around the anchor, three rows high; legalization follows
    set left [expr {$x - $group_width / 2}]
    set cursor $left
    set row 0
    foreach entry [lsearch -all -inline -exact -index 0 $spares $group] {
        set inst [lindex $entry 1]
        if {$cursor > $left && $cursor + [[$inst getMaster] getWidth] > $left + $group_width} {
            set cursor $left
            incr row
        }
        $inst setLocation $cursor [expr {$y + ($row - 1) * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }
}

# Legal sites, then held there
# Spares are kept out of repair, and FIRM so that no later legalization moves them off
# their map. The flops stay free until the clock tree is built, because the tree builder
# stops on a dont_touch sink.
global_connect
detailed_placement
set_dont_touch [get_cells [lmap entry $spares {
    expr {[[[lindex $entry 1] getMaster] isSequential] ? [continue] : [[lindex $entry 1] getName]}
}]]
set_dont_touch [get_nets spare_*]
foreach entry $spares { [lindex $entry 1] setPlacementStatus FIRM }

# Spare map
set map [open $results_dir/spare_map.tsv w]
puts $map "group\tinstance\tmaster\tx_um\ty_um"
foreach entry $spares {
    lassign $entry group inst
    lassign [$inst getLocation] x y
    puts $map [format "%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $map

# Utilization with and without the spares, and groups by unit
proc area_um2 {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set spare_area [area_um2 [lmap entry $spares { lindex $entry 1 }]]
set all_area [area_um2 [$block getInsts]]
set report [open $reports_dir/3_spares.rpt w]
puts $report [format "spare cells            %d in %d groups" [llength $spares] [llength $anchors]]
puts $report [format "spare cell area        %.1f um2" $spare_area]
puts $report [format "core area              %.1f um2" $core_area]
puts $report [format "utilization, spares    %.2f%%" [expr {100 * $all_area / $core_area}]]
puts $report [format "utilization, none      %.2f%%" [expr {100 * ($all_area - $spare_area) / $core_area}]]
puts $report ""
puts $report [format "%-12s %7s %-27s %8s %7s %13s" unit cells "region (um)" area_um2 groups groups_per_1k]
dict for {unit entry} $unit_regions {
    lassign $entry cells region
    lassign [lmap value $region { expr {$value / double($dbu)} }] left bottom right top
    set area [expr {($right - $left) * ($top - $bottom)}]
    set inside 0
    foreach anchor $anchors {
        lassign $anchor group owner x y
        if {$x >= [lindex $region 0] && $x <= [lindex $region 2] && $y >= [lindex $region 1] && $y <= [lindex $region 3]} {
            incr inside
        }
    }
    puts $report [format "%-12s %7d %-27s %8.0f %7d %13.2f" $unit $cells \
        [format "%.1f,%.1f to %.1f,%.1f" $left $bottom $right $top] $area $inside [expr {1000 * $inside / $area}]]
}
puts $report [format "%-12s %7d %-27s %8.0f %7d %13.2f" core [llength $logic_cells] "" $core_area \
    [llength $anchors] [expr {1000 * [llength $anchors] / $core_area}]]
close $report
puts "spares: [llength $spares] cells in [llength $anchors] groups, map in $results_dir/spare_map.tsv"
