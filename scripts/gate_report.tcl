# Clock gates of a layout stage: each gate's enable setup, and for a memory gate its own delay and
# the insertion at the SRAM pins behind it, at the corner CHECK_CORNER
#
# CHECK_STAGE names the stage (3_place, 4_cts or 6_final). Before the tree (3_place) the clock is
# ideal and wires are estimated from placement; 4_cts is timed on placement estimates with the built
# tree; 6_final on its extracted parasitics (6_final.spef).

proc fail {message} {
    puts "FAIL gate_report: $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set corner $::env(CHECK_CORNER)
    set stage $::env(CHECK_STAGE)
    set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_def $results_dir/$stage.def
    if {$stage eq "6_final"} {
        read_spef $results_dir/6_final.spef
    } else {
        set_flow_rc
        estimate_parasitics -placement
    }
    set ::clock_tree_built [expr {$stage ne "3_place"}]
    read_sdc $sdc_func
    if {$stage eq "6_final"} { read_spef $results_dir/6_final.spef }
} message]} {
    fail "cannot run: $message"
}

proc midpoint {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    expr {($early + $late) / 2.0}
}

# Enable setup of every gate
set gates [get_cells -filter "is_clock_gate"]
set worst ""
puts [format "%-48s %9s" gate enable_ps]
foreach gate [lsort [lmap cell $gates { get_full_name $cell }]] {
    set path [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -group_path_count 1]
    if {![llength $path]} { fail "no timed path to $gate/ENA" }
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $gate $slack] }
    puts [format "%-48s %9.1f" $gate $slack]
}

# Drivers of the SRAM clock pins: a memory gate or a buffer, its own delay and the pins' insertion
set macros [get_cells -filter "is_memory || is_macro"]
set macro_pins [get_pins -of_objects $macros -filter "is_clock"]
if {[llength $macros] != 10 || ![llength $macro_pins]} { fail "[llength $macros] SRAM macros with [llength $macro_pins] clock pins" }
set drivers {}
foreach pin $macro_pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { fail "[get_full_name $pin] has [llength $driver] drivers" }
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
}
set memory_gates 0
if {$::clock_tree_built} {
    puts ""
    puts [format "%-48s %-26s %9s %9s %9s" driver cell input_ps delay_ps pins_ps]
}
foreach name [lsort [dict keys $drivers]] {
    set cell [get_cells $name]
    if {[get_property $cell is_clock_gate]} { incr memory_gates }
    if {!$::clock_tree_built} continue
    set input [get_pins $name/[expr {[get_property $cell is_clock_gate] ? "CLK" : "A"}]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input_arrival [midpoint $input]
    set pins [tcl::mathfunc::max {*}[lmap pin [dict get $drivers $name] { midpoint $pin }]]
    puts [format "%-48s %-26s %9.1f %9.1f %9.1f" $name [get_property $cell ref_name] $input_arrival \
        [expr {[midpoint $output] - $input_arrival}] $pins]
}
if {![llength $gates]} { fail "no clock gate in $stage" }
puts "gates: [llength $gates], memory gates: $memory_gates, worst enable setup [format %.1f [lindex $worst 1]] ps at [lindex $worst 0]/ENA ($stage, $corner)"

# Hold and setup at the SRAMs' own pins
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -to $macro_inputs -path_delay $delay -group_path_count 1]
    if {![llength $path]} { fail "no timed $kind path to an SRAM pin" }
    set path [lindex $path 0]
    puts [format "SRAM pins: worst %s slack %.1f ps at %s" $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
