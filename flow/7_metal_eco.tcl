# Metal-only ECO on a copy of the routed block: spare cells reconnected, no cell added, removed or moved

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set eco_dir [file normalize $::env(ECO_DIR)]
set eco_change [file normalize $::env(ECO_CHANGE)]

# Design and corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $eco_dir/start.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# Routed timing, which the change reads to choose its nets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/start.spef
read_spef $eco_dir/start.spef
puts [format "metal eco: before the change, worst setup slack %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Cells and net pins before the change
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Reconnection, the only edit that a change may make
# Spare cells and their nets are dont_touch against repair. The flag is lifted for the one
# connection and set again, so that a used spare stays out of later repair too.
proc eco_connect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "metal eco: no instance $inst_name or no net $net_name"
    }
    set pin [$inst findITerm $pin_name]
    set old_net [$pin getNet]
    set flagged [lmap object [list $inst $net $old_net] {
        expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
    }]
    foreach object $flagged { $object setDoNotTouch 0 }
    if {$old_net ne "NULL"} { $pin disconnect }
    $pin connect $net
    foreach object $flagged { $object setDoNotTouch 1 }
    puts "metal eco: $inst_name/$pin_name from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}] to $net_name"
}

global_route -start_incremental
source $eco_change

# Cells as they were
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "metal eco: the change added, removed, moved or resized cells: [lrange $changed_cells 0 9]"
}

# Wires of every net whose pins changed
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
        lappend touched [$net getName]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "metal eco: [llength $touched] nets to route again: $touched"

global_route -end_incremental

# Detailed route
# On a routed block the router can stop with DRT-1231, a pin without an access point, on a
# net that the change did not touch. The wires of every net on that pin's cell are then
# destroyed and the route runs once more.
set route_options [list -output_drc $eco_dir/7_metal_eco_drc.rpt -or_seed $random_seed -verbose 1]
if {[catch { detailed_route {*}$route_options } message]} {
    if {![regexp {DRT-1231} $message]} { error $message }
    set cells [lsort -unique [regexp -all -inline {[^ /]+(?=/[A-Za-z0-9]+\M)} $message]]
    set nets {}
    foreach name $cells {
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
    if {![llength $nets]} { error "metal eco: no cell named in the router's stop: $message" }
    puts "metal eco: DRT-1231, [llength $nets] nets on [llength $cells] cells routed again"
    detailed_route {*}$route_options
}
set report [open $eco_dir/7_metal_eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "metal eco: $violations violations left by the router"

# Database, DEF and netlist
write_db $eco_dir/7_metal_eco.odb
write_def $eco_dir/7_metal_eco.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $eco_dir/7_metal_eco.v

# GDS, merged as for the routed block
set gds_files [lmap flavour {L SL} { file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds }]
exec klayout -zz -r [file join [file dirname [info script]] gds_merge.py] \
    -rd def_file=$eco_dir/7_metal_eco.def \
    -rd gds_file=$eco_dir/7_metal_eco.gds \
    -rd lyt=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd cell_gds=[join $gds_files] \
    -rd {empty_allowed=fake(ram|ram7|regfile)_.*} >@ stdout 2>@ stderr

# Timing after the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/7_metal_eco.spef
read_spef $eco_dir/7_metal_eco.spef
puts [format "metal eco: after the change, worst setup slack %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$violations > 0} { error "metal eco: the router left $violations violations" }
