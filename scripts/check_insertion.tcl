# Clock insertion delay of the routed block at the corner CHECK_CORNER

set insertion_limit 350.0
set port_register_limit 30.0
set listed 10

proc fail {message} {
    puts "FAIL insertion: $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set corner $::env(CHECK_CORNER)
    set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results_dir/6_final.def"}]
    set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$results_dir/6_final.spef"}]
    set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $sdc_func
    read_spef $spef_file
} message]} {
    fail "cannot run: $message"
}

# Clock arrival of every register and SRAM clock pin
# We take the arrival midway between the early and the late one, which leaves out the
# derates for on-chip variation, as the insertion delay is a nominal figure.
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    expr {($early + $late) / 2.0}
}

set arrivals {}
set cells {}
set unclocked {}
set macros [get_cells -filter "is_memory || is_macro"]
if {[llength $macros] != 10} { fail "[llength $macros] SRAM macros found, not 10" }
set sinks [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects $macros -filter "is_clock"]]
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set arrival [insertion $pin]
    if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
    } else {
        dict set arrivals [get_full_name $pin] $arrival
        dict set cells [get_full_name $pin] [list [get_full_name $cell] [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]]
    }
}
if {![dict size $arrivals]} { fail "no clock pin has an arrival at $corner" }
if {[llength $unclocked]} { fail "[llength $unclocked] clock pins have no arrival at $corner, such as [lindex $unclocked 0]" }

# Worst pins
set ranked [lsort -real -decreasing -stride 2 -index 1 $arrivals]
puts "Latest clock pins at $corner (ps):"
foreach {pin arrival} [lrange $ranked 0 [expr {2 * $listed - 1}]] {
    puts [format "  %7.1f  %s" $arrival $pin]
}
set worst_pin [lindex $ranked 0]
set worst [lindex $ranked 1]

# Registers on port paths against the mean arrival of all registers
set registers {}
dict for {pin arrival} $arrivals {
    if {![lindex [dict get $cells $pin] 1]} { dict set registers $pin $arrival }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]

# The registers on port paths are found by walking the netlist from the data ports
# through logic to the first registers, by their data pins only. Scan ports are left
# out, as their paths are disabled in the functional mode.
set block [ord::get_db_block]
set port_cells {}
set visited {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![regexp {^(core_clk|scan_en|scan_in)} [$bterm getName]]} {
        lappend pending [$bterm getNet]
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] ni {SI SE CLK}} { dict set port_cells [string map {\\ {}} [[$iterm getInst] getName]] 1 }
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
    }
}
set visited {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} { lappend pending [$bterm getNet] }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            dict set port_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
    }
}
set port_worst 0.0
set port_worst_pin ""
set port_count 0
dict for {pin arrival} $registers {
    if {![dict exists $port_cells [lindex [dict get $cells $pin] 0]]} continue
    incr port_count
    if {abs($arrival - $mean) > $port_worst} {
        set port_worst [expr {abs($arrival - $mean)}]
        set port_worst_pin $pin
    }
}
if {!$port_count} { fail "no register on a port path found at $corner" }

set earliest [tcl::mathfunc::min {*}[dict values $registers]]
set latest [tcl::mathfunc::max {*}[dict values $registers]]
puts [format "Register arrivals at %s: %.1f to %.1f ps, mean %.1f ps over %d registers" \
    $corner $earliest $latest $mean [dict size $registers]]
puts [format "Port registers: %d, farthest %.1f ps from the mean at %s" $port_count $port_worst $port_worst_pin]

set verdict [expr {$worst <= $insertion_limit && $port_worst <= $port_register_limit ? "PASS" : "FAIL"}]
puts [format "%s insertion %s: %.1f ps at %s (limit %.0f), port registers within %.1f ps of the mean (limit %.0f)" \
    $verdict $corner $worst $worst_pin $insertion_limit $port_worst $port_register_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
