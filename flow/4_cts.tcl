# Clock tree: trunk, H-tree, gated and leaf trees, SRAM clocks and timing repair

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Design and corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results_dir/3_place.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

proc center_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of
# the registers. Each macro gets a buffer instead, which is balanced like a gated branch.
set sram_clock_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend sram_clock_pins [$iterm getInst] $iterm
    } else {
        lappend sinks $iterm
    }
}
foreach iterm [$clock_net getITerms] { $iterm disconnect }

# Memory clock gates
# A clock gate whose gated clock reaches only SRAM clock pins takes the place of the buffer that
# the macro's pin gets below (release 1.4): resized to memory_gate_cell to drive the pin, put at
# the pin and hung on the arm of its half, so that the macro's branch is no deeper. It is then
# balanced like that buffer, and is no gate on the trunk.
set memory_gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins {}
    set others 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} { lappend pins $load } else { incr others }
    }
    if {[llength $pins] && !$others} { dict set memory_gates $inst $pins }
}
if {[dict size $memory_gates]} {
    set sinks [lmap iterm $sinks { expr {[dict exists $memory_gates [$iterm getInst]] ? [continue] : $iterm} }]
    puts "memory clock gates: [dict size $memory_gates], resized to $memory_gate_cell"
}

# Hand-placed clock buffers
set hand_buffers {}
set hand_nets [list $clock_net]
proc add_clock_buffer {name cell x y input_net} {
    global block dbu hand_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_clk]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    lappend hand_buffers $inst
    return $output_net
}

# Trunk from the south pin north to the middle band
# The trunk runs north above the pin to a repeater in the middle band, which drives the two
# arms of the H-tree and the clock gates. At the default width a single buffer driving the
# trunk, both arms and the gates left a 147 ps edge at the arms at SS.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_net [add_clock_buffer clock_root BUFx24_ASAP7_75t_L $pin_x [expr {$core_bottom + 1.0}] $clock_net]
set center_net [add_clock_buffer clock_center BUFx24_ASAP7_75t_L $pin_x $center_y $trunk_net]
lappend hand_nets $trunk_net $center_net

# H-tree centred on the core, an arm for each half and a tap for each quadrant
set quarter_width [expr {($core_right - $core_left) / 4}]
set quarter_height [expr {($core_top - $core_bottom) / 4}]
set arm_nets {}
set tap_nets {}
foreach side {west east} sign {-1 1} {
    set arm_x [expr {$center_x + $sign * $quarter_width}]
    set arm_net [add_clock_buffer clock_$side BUFx16f_ASAP7_75t_L $arm_x $center_y $center_net]
    dict set arm_nets $side $arm_net
    lappend hand_nets $arm_net
    foreach half {south north} half_sign {-1 1} {
        set tap_y [expr {$center_y + $half_sign * $quarter_height}]
        dict set tap_nets ${half}_$side [add_clock_buffer clock_${half}_$side BUFx12_ASAP7_75t_L $arm_x $tap_y $arm_net]
    }
}

# Clock gates on the trunk, at the edge of their arrays
# A gate takes its clock from the trunk where it splits into the arms, one level above
# the H-tree, because its own tree is deeper than the ungated ones. It moves to the point
# of its registers' bounding box nearest the core centre, so that the gated tree covers
# its array alone.
set gates {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $iterm connect $center_net
    lappend gates $inst
    set left 1e12; set right -1e12; set bottom 1e12; set top -1e12
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set box [[$load getInst] getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set x [expr {min(max(round($center_x * $dbu), $left), $right)}]
    set y [expr {min(max(round($center_y * $dbu), $bottom), $top)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Ungated registers to the tap of their quadrant
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} continue
    lassign [center_of [$iterm getInst]] x y
    set quadrant [expr {$y < $center_y ? "south" : "north"}]_[expr {$x < $center_x ? "west" : "east"}]
    $iterm connect [dict get $tap_nets $quadrant]
}
foreach {quadrant net} $tap_nets { puts "tap $quadrant: [expr {[$net getITermCount] - 1}] registers" }
puts "clock gates on the trunk: [llength $gates]"

# SRAM clocks from the arms
# Every macro gets a buffer at its clock pin, hung on the arm of its half as a branch of
# its own. Hung inside a tap's tree, the buffers made the tree builder add two levels to
# that tree, which then set the latency of the whole clock. A BUFx12 drives the 25 fF of
# a clock pin, or two of them on the register files.
set macro_buffers {}
dict for {macro pins} $sram_clock_pins {
    set pin_box [[lindex $pins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set side [expr {$x < $center_x ? "west" : "east"}]
    set macro_net [add_clock_buffer [$macro getName]_clock BUFx12_ASAP7_75t_L $x $y [dict get $arm_nets $side]]
    foreach iterm $pins { $iterm connect $macro_net }
    dict set macro_buffers [$macro getName] [list [$macro_net getFirstOutput] $pins]
}
dict for {gate pins} $memory_gates {
    set pin_box [[lindex $pins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set side [expr {$x < $center_x ? "west" : "east"}]
    $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [dict get $arm_nets $side]
    lappend hand_buffers $gate
    dict set macro_buffers [$gate getName] [list [$gate findITerm GCLK] $pins]
}

# Legal places for the moved and added cells
global_connect
detailed_placement
foreach inst $hand_buffers { $inst setPlacementStatus FIRM }

# Trunk and H-tree rule
# Default widths with double spacing. The kit's extraction rules hold one width for each
# layer, and the sign-off's extraction reads every wire at that width, so a wider trunk
# would be timed there as if it were drawn at the default width.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net $hand_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# Trees below the taps and behind the gates
# Bounds on skew and slew are options of the layout tool's own, which its hook sets.
set tree_options {}
set hook [file join [file dirname [info script]] .. tools hooks 4_cts.tcl]
if {[file exists $hook]} { source $hook }
set tree_nets [concat [dict values $tap_nets] [lmap gate $gates { [$gate findITerm GCLK] getNet }]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$tree_options
estimate_parasitics -placement

# Registers of each branch
# A branch is the tree below one tap or one gate. Its registers are found by walking
# down through the tree's buffers.
proc branch_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                lappend found $iterm
            } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Mean clock arrival of a branch at the slow corner, midway between early and late
proc mean_arrival {iterms} {
    set step [expr {max(1, [llength $iterms] / 40)}]
    set total 0.0
    set count 0
    for {set i 0} {$i < [llength $iterms]} {incr i $step} {
        set iterm [lindex $iterms $i]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
        if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} { error "no clock arrival found on [llength $iterms] registers" }
    expr {$total / $count}
}

# Branch balancing
# The gated trees sit deeper than the ungated ones, the quadrants differ in load, and the
# macros hang on the arms. Each early branch gets pads in front of its tap, gate or macro
# buffer until it meets the target, the latest branch that has no pad. A BUFx2 pad takes
# about 18 ps at SS, and at most 30 ps on the trunk's slew, so a round adds as many as
# surely fit. A pad that overshoots is taken back, so that every branch ends within about
# half a pad of the target.
set branches {}
foreach {quadrant net} $tap_nets {
    dict set branches $quadrant [list [[$net getFirstOutput] getInst] [branch_registers $net]]
}
foreach gate $gates {
    dict set branches [$gate getName] [list $gate [branch_registers [[$gate findITerm GCLK] getNet]]]
}
dict for {name branch} $macro_buffers {
    lassign $branch driver pins
    dict set branches $name [list [$driver getInst] $pins]
}
set pad_cell BUFx2_ASAP7_75t_L
set pad_delay_max 30.0
set balance_rounds 12
set pad_counts [dict map {name branch} $branches { expr 0 }]
set settled {}
set trial {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set arrivals {}
    dict for {name branch} $branches {
        lassign $branch head registers
        if {[llength $registers]} { dict set arrivals $name [mean_arrival $registers] }
    }
    set target [tcl::mathfunc::max {*}[lmap {name arrival} $arrivals {
        expr {[dict get $pad_counts $name] ? [continue] : $arrival}
    }]]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]

    # Overshooting pads of the last round
    # A branch's single pad that overshot by more than it closed leaves it for good.
    set removed {}
    set retry {}
    foreach {name pads before} $trial {
        set over [expr {[dict get $arrivals $name] - $target}]
        if {$over > 0 && ([llength $pads] > 1 || $over > $target - $before)} {
            lappend removed [lindex $pads end]
            dict incr pad_counts $name -1
            if {[llength $pads] > 1} { dict set retry $name 1 } else { dict set settled $name 1 }
        }
    }
    if {[llength $removed]} {
        set hand_buffers [lmap inst $hand_buffers { expr {[$inst getName] in $removed ? [continue] : $inst} }]
        remove_buffers [get_cells $removed]
    }

    # New pads
    set trial {}
    set added 0
    dict for {name branch} $branches {
        if {![dict exists $arrivals $name]} continue
        set gap [expr {$target - [dict get $arrivals $name]}]
        if {$gap <= 0 || [dict exists $settled $name] || [dict exists $retry $name]} continue
        set head [lindex $branch 0]
        set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
        lassign [center_of $head] x y
        set pads {}
        for {set i 0} {$i < max(1, int($gap / $pad_delay_max))} {incr i} {
            set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$head getName]/$input] \
                -location [list $x $y] -buffer_name clock_pad -net_name clock_pad]
            lappend hand_buffers [[ord::get_db_block] findInst [get_full_name $pad]]
            lappend pads [get_full_name $pad]
        }
        dict incr pad_counts $name [llength $pads]
        lappend trial $name $pads [dict get $arrivals $name]
        incr added [llength $pads]
    }
    puts "balance round $round: target [format %.1f $target] ps, latest branch [format %.1f $latest] ps,\
        spread [format %.1f $spread] ps, $added pads added, [llength $removed] taken back"
    if {!$added && ![llength $removed]} break
    detailed_placement
    estimate_parasitics -placement
}
if {$added || [llength $removed]} { error "branch balancing did not settle in $balance_rounds rounds" }

# Hand-built part of the tree stays as built
set_dont_touch [get_cells [lmap inst $hand_buffers { $inst getName }]]
set_dont_touch [get_nets [lmap net $hand_nets { $net getName }]]

# Spare flops, free until the tree was built, are kept out of repair too
set_dont_touch [get_cells spare_*_SDFH*]
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_func

# Tree figures before repair
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Timing repair
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# Figures
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
