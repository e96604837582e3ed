# Threshold flavours of the routed block: SLVT share in all, by unit, and in the clock tree

set slvt_limit 32.0

proc fail {message} {
    puts "FAIL vt_mix: $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results_dir/6_final.def"}]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def_file
} message]} {
    fail "cannot run: $message"
}

# A DEF cut short in its COMPONENTS section still reads, so the count is compared with its header.
set block [ord::get_db_block]
set source [open $def_file]
set declared -1
while {[gets $source line] >= 0} {
    if {[regexp {^COMPONENTS (\d+)} $line -> declared]} break
}
close $source
if {$declared < 0} { fail "cannot run: no COMPONENTS section in $def_file" }
set found [llength [$block getInsts]]
if {$found != $declared} { fail "cannot run: $def_file declares $declared components but $found were read" }

proc flavour {master_name} {
    switch -regexp -- $master_name {
        {_ASAP7_75t_SL$} { return SLVT }
        {_ASAP7_75t_L$} { return LVT }
        {_ASAP7_75t_R$} { return RVT }
        default { return other }
    }
}

# Counted cells
# Fill, decap and tap cells and the macros do not count.
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set cell_flavour {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name] || [string match fake* $master_name]} continue
    set kind [flavour $master_name]
    dict incr counts $kind
    dict set cell_flavour [$inst getName] $kind
}
set cells [dict size $cell_flavour]
if {!$cells} { fail "no standard cells in $def_file" }
if {[dict get $counts other]} { fail "[dict get $counts other] cells of no known threshold flavour in $def_file" }
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "Cells: %d LVT, %d SLVT, %d RVT" [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT]]

proc register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc output_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

# Clock tree
# Every cell between core_clk and the clock pins of the registers and SRAMs, through buffers,
# inverters and clock gates, and the driver of every net that the DEF marks USE CLOCK.
set clock_cells {}
set clock_nets {}
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "cannot run: core_clk drives nothing in $def_file" }
set pending [list [$clock_port getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock] || [register $inst]} continue
        dict set clock_cells [$inst getName] 1
        lappend pending {*}[output_nets $inst]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set clock_nets [$net getName] 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            dict set clock_cells [[$pin getInst] getName] 1
        }
    }
}
if {![dict size $clock_cells]} { fail "cannot run: no clock-tree cell between core_clk and the registers in $def_file" }

# Unit of each cell
# Registers, clock gates and SRAMs carry the name of their unit. Every other cell belongs to the
# unit whose registers and SRAMs it feeds, found by walking back from their inputs through cells
# without a unit, and a cell that feeds more than one unit is counted as shared.
proc unit_of {name} {
    if {[regexp {^(u_\w+)\.} $name -> unit]} { return $unit }
    return ""
}
set driver {}
set inputs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cell_flavour $name] && ![[$inst getMaster] isBlock]} continue
    set nets {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set net_name [$net getName]
        if {[$pin isOutputSignal]} {
            dict set driver $net_name $name
        } elseif {[$pin isInputSignal] && ![dict exists $clock_nets $net_name]} {
            lappend nets $net_name
        }
    }
    dict set inputs $name $nets
}

set cell_unit {}
set sinks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $inputs $name]} continue
    if {[string match spare_* $name]} {
        dict set cell_unit $name "spare cells"
    } elseif {[dict exists $clock_cells $name]} {
        dict set cell_unit $name "clock tree"
        if {[unit_of $name] ne ""} { dict lappend sinks [unit_of $name] $name }
    } elseif {[register $inst] || [[$inst getMaster] isBlock]} {
        set unit [unit_of $name]
        if {$unit eq ""} { set unit "top level" }
        dict set cell_unit $name $unit
        dict lappend sinks $unit $name
    }
}

set reached {}
dict for {unit names} $sinks {
    set seen {}
    set pending $names
    while {[llength $pending]} {
        set name [lindex $pending end]
        set pending [lreplace $pending end end]
        foreach net [dict get $inputs $name] {
            if {![dict exists $driver $net]} continue
            set source_cell [dict get $driver $net]
            if {[dict exists $cell_unit $source_cell] || [dict exists $seen $source_cell]} continue
            dict set seen $source_cell 1
            dict lappend reached $source_cell $unit
            lappend pending $source_cell
        }
    }
}
set shared 0
set unattributed 0
dict for {name kind} $cell_flavour {
    if {[dict exists $cell_unit $name]} continue
    if {![dict exists $reached $name]} {
        dict set cell_unit $name "feeding no register"
        incr unattributed
    } elseif {[llength [dict get $reached $name]] > 1} {
        dict set cell_unit $name "shared by units"
        incr shared
    } else {
        dict set cell_unit $name [dict get $reached $name]
    }
}

# Report by unit
set unit_cells {}
set unit_slvt {}
dict for {name kind} $cell_flavour {
    set unit [dict get $cell_unit $name]
    dict incr unit_cells $unit
    dict incr unit_slvt $unit [expr {$kind eq "SLVT"}]
}
set groups [lsort [lsearch -all -inline -glob [dict keys $unit_cells] u_*]]
foreach group {"top level" "shared by units" "feeding no register" "spare cells" "clock tree"} {
    if {[dict exists $unit_cells $group]} { lappend groups $group }
}
puts "SLVT by unit (registers and SRAMs by name, other cells by the registers and SRAMs they feed):"
puts [format "  %-26s %8s %8s %7s" unit cells SLVT share]
foreach unit $groups {
    set total [dict get $unit_cells $unit]
    set slvt [dict get $unit_slvt $unit]
    puts [format "  %-26s %8d %8d %6.1f%%" $unit $total $slvt [expr {100.0 * $slvt / $total}]]
}
puts [format "Attribution: %d cells feed the registers of more than one unit, %d feed no register or SRAM (port logic, ties, unused)" \
    $shared $unattributed]

# Report of the clock tree by kind
# The clock tree stays LVT: a tree of mixed flavours scales differently from SS to FF, and the
# skew that follows eats the FF hold margin.
set tree_counts {}
set slvt_clock_cells {}
foreach name [lsort [dict keys $clock_cells]] {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    switch -glob -- $name {
        clock_pad* { set kind "clock pads" }
        clock_* { set kind "trunk and H-tree" }
        clkbuf_* { set kind "tree builder" }
        *.u_macro_clock { set kind "SRAM clock buffers" }
        default {
            set kind [expr {[string match ICG* $master_name] ? "clock gates" : "other"}]
        }
    }
    set vt [flavour $master_name]
    dict incr tree_counts "$kind,$vt"
    dict incr tree_counts "all,$vt"
    if {$vt ne "LVT"} { lappend slvt_clock_cells "$name ($master_name)" }
}
puts "Clock tree by flavour:"
puts [format "  %-26s %8s %8s %8s" kind LVT SLVT RVT]
foreach kind {"trunk and H-tree" "clock pads" "tree builder" "SRAM clock buffers" "clock gates" "other" "all"} {
    set row [lmap vt {LVT SLVT RVT} { expr {[dict exists $tree_counts "$kind,$vt"] ? [dict get $tree_counts "$kind,$vt"] : 0} }]
    if {[tcl::mathop::+ {*}$row] || $kind eq "all"} {
        puts [format "  %-26s %8d %8d %8d" $kind {*}$row]
    }
}

# Scan-enable tree
# Buffers and inverters reached from scan_en through each other, and the pins that they drive.
# The tree has no Vt limit of its own, as it changes only between shift and capture.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} { fail "cannot run: no scan_en port with a net in $def_file" }
set scan_counts {}
set scan_cells {}
set scan_nets {}
set scan_loads {}
set pending [list [$scan_port getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $scan_nets [$net getName]]} continue
    dict set scan_nets [$net getName] 1
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB\d)} $master_name]} {
            set kind buffers
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            set kind inverters
        } elseif {[[$pin getMTerm] getName] eq "SE"} {
            dict incr scan_loads [expr {[string match ICG* $master_name] ? "clock gates" : "registers"}]
            continue
        } else {
            dict incr scan_loads "other pins"
            continue
        }
        if {[dict exists $scan_cells [$inst getName]]} continue
        dict set scan_cells [$inst getName] 1
        dict incr scan_counts "$kind,[flavour $master_name]"
        dict incr scan_counts "all,[flavour $master_name]"
        lappend pending {*}[output_nets $inst]
    }
}
set se_pins 0
foreach kind {registers "clock gates"} {
    if {[dict exists $scan_loads $kind]} { incr se_pins [dict get $scan_loads $kind] }
}
if {![dict size $scan_cells]} { fail "cannot run: scan_en drives no buffer or inverter in $def_file" }
if {!$se_pins} { fail "cannot run: the scan-enable tree reaches no SE pin in $def_file" }
puts "Scan-enable tree by flavour:"
puts [format "  %-26s %8s %8s %8s" kind LVT SLVT RVT]
foreach kind {buffers inverters all} {
    set row [lmap vt {LVT SLVT RVT} { expr {[dict exists $scan_counts "$kind,$vt"] ? [dict get $scan_counts "$kind,$vt"] : 0} }]
    puts [format "  %-26s %8d %8d %8d" $kind {*}$row]
}
set load_text {}
foreach kind {registers "clock gates" "other pins"} {
    if {[dict exists $scan_loads $kind]} { lappend load_text "[dict get $scan_loads $kind] $kind" }
}
puts [format "Scan-enable tree: %d cells, %d SE pins (%s)" [dict size $scan_cells] $se_pins [join $load_text ", "]]

# Verdict
set clock_count [dict size $clock_cells]
set passed [expr {$share <= $slvt_limit && ![llength $slvt_clock_cells]}]
if {![llength $slvt_clock_cells]} {
    set clock_text "clock tree $clock_count cells, all LVT"
} else {
    set clock_text "[llength $slvt_clock_cells] of $clock_count clock-tree cells not LVT: [join [lrange $slvt_clock_cells 0 4] {, }]"
}
puts [format "%s vt_mix: SLVT %.1f%% of %d cells (limit %.0f%%), %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $share $cells $slvt_limit $clock_text]
exit [expr {$passed ? 0 : 1}]
