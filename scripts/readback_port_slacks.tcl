# Port slacks of the routed block under the project's func constraints, the reference for the Liberty check

proc fail {message} {
    puts "FAIL liberty: block reference: $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set corner $::env(CHECK_CORNER)
    set output $::env(CHECK_OUTPUT)
    set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_def $results_dir/6_final.def

    # The parasitics come first, so that the reference register is chosen on the routed clock tree,
    # and again after the constraints, whose port loads are timed wrongly until then.
    read_spef $results_dir/6_final.spef
    set ::clock_tree_built 1
    read_sdc $sdc_func
    read_spef $results_dir/6_final.spef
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
if {!$timed} { fail "no port has a timed path at $corner" }
puts "block reference at $corner: $timed port slacks in $output"
