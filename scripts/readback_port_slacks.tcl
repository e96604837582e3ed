# Port slacks of the routed block on the sign-off's parasitics, the reference for the Liberty check

set label "[expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "?"}] [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]"

proc fail {message} {
    puts "FAIL liberty $::label: block reference: $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set output $::env(CHECK_OUTPUT)
    set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]
    set spef [file join $::env(CHECK_PARASITICS) [dict get {slow SS typical TT fast FF} $corner].spef]
    set mode_sdc [mode_sdc $mode]
} message]} {
    fail "cannot run: $message"
}
if {![file isfile $spef]} { fail "no copy of the sign-off parasitics at $spef" }

# Constraints of the mode
# In scan_shift, scan_en is left free as in the delivered constraints and the views.
set source [open $mode_sdc]
set text [read $source]
close $source
set check_sdc [file rootname $output].sdc
set target [open $check_sdc w]
foreach line [split $text \n] {
    if {$mode eq "scan_shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} $line]} continue
    puts $target $line
}
close $target

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_def $results_dir/6_final.def

    # The parasitics come first, so that the reference register is chosen on the routed clock tree,
    # and again after the constraints, whose port loads are timed wrongly until then.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $check_sdc
    read_spef $spef
} message]} {
    fail "cannot run: $message"
}

# Worst setup and hold slack of the paths through each port, blank where none is timed or the port is constant
set table [open $output w]
puts $table "port\tdirection\tsetup\thold"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    if {$port eq "core_clk" || $direction ni {input output}} continue
    set row [list $port $direction]
    if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] in {0 1}} {
        puts $table [join [list {*}$row "" ""] \t]
        continue
    }
    foreach side {max min} {
        set slack [get_property [get_ports $port] slack_$side]
        if {$slack eq "" || abs($slack) > 1e20} {
            lappend row ""
        } else {
            lappend row [format %.3f $slack]
            incr timed
        }
    }
    puts $table [join $row \t]
}
close $table
if {!$timed} { fail "no port has a timed path" }
puts "block reference $label: $timed port slacks on [file tail $spef] in $output"
