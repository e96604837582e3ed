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

# Clock gates between core_clk and each clock pin
# A clock net is traced back through buffers, inverters and clock gates to the core_clk port,
# and any other driver stops the check, as the count would then be wrong.
set gates_of_net {}
set gate_cells {}
proc gates_before {net} {
    global gates_of_net gate_cells
    set name [get_full_name $net]
    if {[dict exists $gates_of_net $name]} { return [dict get $gates_of_net $name] }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ports] != 1 || [get_full_name $ports] ne "core_clk"} {
            error "clock net $name has no driver other than [llength $ports] input ports"
        }
        set gates {}
    } elseif {[llength $driver] > 1} {
        error "clock net $name has [llength $driver] drivers"
    } else {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            dict set gate_cells [get_full_name $cell] $cell
            set input [get_pins -of_objects $cell -filter "direction == input && is_clock"]
            set gates [concat [gates_before [get_nets -of_objects $input]] [list [get_full_name $cell]]]
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set gates [gates_before [get_nets -of_objects $input]]
        } else {
            error "clock net $name is driven by [get_full_name $cell] ([get_property $cell ref_name]), not a buffer, inverter or clock gate"
        }
    }
    dict set gates_of_net $name $gates
    return $gates
}

set sink_gates {}
if {[catch {
    foreach pin $sinks {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
        dict set sink_gates [get_full_name $pin] [gates_before [get_nets -of_objects $pin]]
    }
} message]} {
    fail "cannot trace the clock gates at $corner: $message"
}

set gate_histogram {}
set gate_sinks {}
set series_pin ""
dict for {pin gates} $sink_gates {
    dict incr gate_histogram [llength $gates]
    foreach gate $gates { dict lappend gate_sinks $gate $pin }
    if {[llength $gates] > 1 && $series_pin eq ""} { set series_pin $pin }
}
puts "Clock gates between core_clk and the clock pins:"
puts [format "  %5s %8s" gates pins]
foreach count [lsort -integer [dict keys $gate_histogram]] {
    puts [format "  %5d %8d" $count [dict get $gate_histogram $count]]
}

# Memory clock gates
# A memory gate is one whose gated clock reaches SRAM clock pins only. Its delay is taken from
# CLK to GCLK at the same midway arrivals as the insertion.
set memory_gates {}
dict for {gate pins} $gate_sinks {
    if {[lsearch -exact [lmap pin $pins { lindex [dict get $cells $pin] 1 }] 0] < 0} { lappend memory_gates $gate }
}
if {![llength $memory_gates]} {
    puts "Memory clock gates at $corner: none"
} else {
    puts "Memory clock gates at $corner (ps):"
    puts [format "  %-44s %7s  %-34s %9s" gate delay "SRAM clock pin" insertion]
    foreach gate [lsort $memory_gates] {
        set cell [dict get $gate_cells $gate]
        set clock_in [insertion [get_pins -of_objects $cell -filter "direction == input && is_clock"]]
        set clock_out [insertion [get_pins -of_objects $cell -filter "direction == output"]]
        if {$clock_in eq "" || $clock_out eq ""} { fail "memory clock gate $gate has no clock arrival at $corner" }
        foreach pin [lsort [dict get $gate_sinks $gate]] {
            puts [format "  %-44s %7.1f  %-34s %9.1f" $gate [expr {$clock_out - $clock_in}] $pin [dict get $arrivals $pin]]
        }
    }
}

# Registers that a functional change added must hang on an ungated leaf, so that their clock never
# waits for an enable that their own function does not open. CHECK_CHANGE names its change table.
set gated_new {}
set new_count 0
if {[info exists ::env(CHECK_CHANGE)]} {
    set table [open $::env(CHECK_CHANGE)]
    gets $table header
    if {[lrange [split $header \t] 0 2] ne {kind name cell}} { fail "$::env(CHECK_CHANGE) has no change table header" }
    while {[gets $table line] >= 0} {
        lassign [split $line \t] kind name
        if {$kind ne "added"} continue
        set clock_pin [get_pins -quiet $name/CLK]
        if {![llength $clock_pin]} continue
        incr new_count
        set pin [get_full_name $clock_pin]
        if {![dict exists $sink_gates $pin]} { fail "new register $name has no traced clock pin" }
        if {[llength [dict get $sink_gates $pin]]} { lappend gated_new "$name behind [join [dict get $sink_gates $pin] {, }]" }
    }
    close $table
    puts "Registers added by the change: $new_count, [llength $gated_new] behind a clock gate"
}

set verdict [expr {$worst <= $insertion_limit && $port_worst <= $port_register_limit && $series_pin eq ""
    && ![llength $gated_new] ? "PASS" : "FAIL"}]
set series_text ""
if {[llength $gated_new]} { append series_text ", new registers on gated clocks: [join $gated_new {; }]" }
if {$series_pin ne ""} {
    set gates [dict get $sink_gates $series_pin]
    set series_text ", [llength $gates] clock gates in series before $series_pin: [join $gates {, }] (limit 1)"
}
puts [format "%s insertion %s: %.1f ps at %s (limit %.0f), port registers within %.1f ps of the mean (limit %.0f)%s" \
    $verdict $corner $worst $worst_pin $insertion_limit $port_worst $port_register_limit $series_text]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
