# Bit slices: the lane registers of the expansion and projection arrays are placed in their columns and fixed
# before global placement, which then places the lane logic around them.

source [file join [file dirname [info script]] slice_map.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Row orientation by height, for flops placed by hand
set row_orient {}
set row_height 0
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    set row_height [[$row getSite] getHeight]
}
set core_box [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cells placed already (taps), by row, so that a register steps around them with the placement padding of both
set spare [expr {2 * $place_pad * $site_width}]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $spare}] [expr {[$box xMax] + $spare}]]
}

proc free_x {x y width limit} {
    global taken site_width
    if {![dict exists $taken $y]} {
        return $x
    }
    while {$x + $width <= $limit} {
        set clear 1
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x [expr {$left + (($right - $left + $site_width - 1) / $site_width) * $site_width}]
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    return -1
}

proc lane_pattern {format} {
    set pattern [string map {. \\. [ \\[ ] \\]} $format]
    return "^[string map {%d (\\d+)} $pattern]\\.(\\w+?)((?:\\\[\\d+\\\])+)(?:\\\$.*)?\$"
}

# Registers of each lane, by array
set lane_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {array spec} $slice_arrays {
        if {[regexp [lane_pattern [dict get $spec lane]] $name -> lane register indexes]} {
            set indexes [regexp -all -inline {\d+} $indexes]
            dict lappend lane_registers $array,$lane [list $register $indexes $inst]
            break
        }
    }
}

set slice_table [open $results_dir/slices.tsv w]
puts $slice_table "array\tlane\tx_min\ty_min\tx_max\ty_max\tregisters"
set register_table [open $results_dir/slice_registers.tsv w]
puts $register_table "instance\tarray\tlane\tslot"

foreach {array spec} $slice_arrays {
    set memory {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "[dict get $spec memory].*" [$inst getName]]} {
            set memory $inst
        }
    }
    if {$memory eq ""} {
        error "slices: no macro in [dict get $spec memory]"
    }
    set memory_box [$memory getBBox]
    set slice_width [slice_column_width [expr {double([$memory_box xMin]) / $dbu}] [expr {double([$core_box xMin]) / $dbu}]]
    set west [expr {[$memory_box xMin] - round(($slice_gap + $slice_lanes * $slice_width) * $dbu)}]
    set bottom [$memory_box yMin]
    set top [expr {$bottom + round($slice_height * $dbu)}]
    set row_count [expr {($top - $bottom) / $row_height}]

    for {set lane 0} {$lane < $slice_lanes} {incr lane} {
        if {![dict exists $lane_registers $array,$lane]} {
            error "slices: no registers found for $array lane $lane"
        }
        set registers [dict get $lane_registers $array,$lane]

        # Row order: groups in the map's order, registers of a group interleaved by bit
        set ordered {}
        set group_index 0
        foreach group [dict get $spec rows] {
            set entries {}
            foreach entry $registers {
                lassign $entry register indexes inst
                set position [lsearch -exact $group $register]
                if {$position < 0} continue
                set bit [lindex $indexes end]
                set word [lrange $indexes 0 end-1]
                if {[llength $indexes] == 1 && [dict exists $slice_words $register]} {
                    set width [dict get $slice_words $register]
                    set word [expr {$bit / $width}]
                    set bit [expr {$bit % $width}]
                }
                lappend entries [list $bit $position $word $inst]
            }
            if {![llength $entries]} {
                error "slices: $array lane $lane has no register of $group"
            }
            foreach entry [lsort -integer -index 0 [lsort -index 2 [lsort -integer -index 1 $entries]]] {
                lappend ordered [lindex $entry 3]
            }
        }
        set count [llength $ordered]
        if {$count > $row_count} {
            error "slices: $array lane $lane has $count registers for $row_count rows"
        }

        set x_min [expr {$west + round($lane * $slice_width * $dbu)}]
        set x_max [expr {$west + round(($lane + 1) * $slice_width * $dbu)}]
        set x_site [expr {[$core_box xMin] + (($x_min - [$core_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        puts $slice_table [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $array $lane \
            [expr {double($x_min) / $dbu}] [expr {double($bottom) / $dbu}] \
            [expr {double($x_max) / $dbu}] [expr {double($top) / $dbu}] $count]

        set slot 0
        foreach inst $ordered {
            set row [expr {$slot * $row_count / $count}]
            set y [expr {$bottom + $row * $row_height}]
            if {![dict exists $row_orient $y]} {
                error "slices: no row at y [expr {double($y) / $dbu}] for [$inst getName]"
            }
            set width [[$inst getMaster] getWidth]
            set x [free_x $x_site $y $width $x_max]
            if {$x < 0} {
                error "slices: no room in the column for [$inst getName]"
            }
            dict lappend taken $y [list [expr {$x - $spare}] [expr {$x + $width + $spare}]]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            puts $register_table "[$inst getName]\t$array\t$lane\t$slot"
            incr slot
        }
    }
}
close $slice_table
close $register_table
puts "Slices: [dict size $lane_registers] lanes placed"
