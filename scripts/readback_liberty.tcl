# Liberty view of one mode and corner in a one-instance top, against the routed block's own port slacks
# on the sign-off's parasitics

# A view may read a port no kinder than the block by LIBERTY_KINDER_PS (5 ps unless set), and no
# harsher by 10 ps. A model pin holds its input net as one capacitance, so the top's driving cell
# sees none of the net's resistance, and a port with a long net (scan_in[7]) arrives up to 4 ps later
# than in the block, kinder for hold and harsher for setup. The aim is 3 ps either way, and every
# slack beyond it is listed.
set kinder_limit [expr {[info exists ::env(LIBERTY_KINDER_PS)] ? $::env(LIBERTY_KINDER_PS) : 5.0}]
set harsher_limit 10.0
set slack_target 3.0
set beyond_target {}

proc fail {message} {
    puts "FAIL liberty $::label: $message"
    exit 1
}

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "?"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]
set label "$mode $corner"
if {![string is double -strict $kinder_limit] || $kinder_limit < 0} {
    fail "cannot run: LIBERTY_KINDER_PS is '$kinder_limit', not a number of picoseconds"
}
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set liberty $::env(CHECK_LIBERTY)
    set sdc_file $::env(CHECK_SDC)
    set netlist $::env(CHECK_NETLIST)
    set reference $::env(CHECK_REFERENCE)
    set work $::env(CHECK_WORK)
    file mkdir $work
} message]} {
    fail "cannot run: $message"
}

# Ports of the delivered netlist
set ports {}
if {[catch {open $netlist} source]} { fail "cannot run: $source" }
while {[gets $source line] >= 0} {
    if {[regexp {^\s*wire\M} $line]} break
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);$} $line -> direction msb lsb name]} {
        dict set ports $name [list $direction $msb $lsb]
    }
}
close $source
if {![dict size $ports]} { fail "no port declarations found at the top of $netlist" }

# One-instance top
set top_file $work/${design_top}_top.v
set top [open $top_file w]
puts $top "module ${design_top}_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction msb lsb
    puts $top "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $top "  $design_top u_block ([join [lmap name [dict keys $ports] { string cat ".$name" "($name)" }] {, }]);"
puts $top "endmodule"
close $top

set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]
if {[catch {
    foreach lib $libs { read_liberty $lib }
    sta::redirect_string_begin
    read_liberty $liberty
    read_verilog $top_file
    link_design ${design_top}_top
    set messages [sta::redirect_string_end]
} message]} {
    fail "cannot run: $message"
}
if {[regexp -line {^(Warning|Error).*} $messages found]} { fail "reading the model: $found" }

# Arcs of every port
set model [get_lib_cells -of_objects [get_cells u_block]]
if {$model eq "" || [get_name $model] ne $design_top} { fail "u_block is not linked to the model of $design_top" }
set arcs {}
foreach arc_set [$model timing_arc_sets] {
    if {[$arc_set from] eq "NULL"} continue
    dict lappend arcs [[$arc_set to] name] [$arc_set role]
}
set bits {}
dict for {name port} $ports {
    lassign $port direction msb lsb
    if {$msb eq ""} {
        lappend bits $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$name\[$bit\]" $direction }
    }
}

# Delivered constraints
# current_design names the block, so the top reads the file without that line.
if {[catch {open $sdc_file} source]} { fail "cannot run: $source" }
set text [regsub -all -line {^current_design .*$} [read $source] ""]
close $source
set top_sdc $work/[file tail $sdc_file]
set target [open $top_sdc w]
puts $target $text
close $target
sta::redirect_string_begin
set status [catch {read_sdc $top_sdc} message]
set messages [sta::redirect_string_end]
if {$status} { fail "cannot read [file tail $sdc_file]: $message" }
if {[regexp -line {^(Warning|Error).*} $messages found]} { fail "reading [file tail $sdc_file]: $found" }

# Slacks at the top's ports
proc port_slacks {name} {
    set pin [sta::get_port_pin [get_ports $name]]
    if {[sta::pin_case_logic_value $pin] in {0 1}} { return {"" ""} }
    lmap side {max min} {
        set slack [get_property [get_ports $name] slack_$side]
        expr {$slack eq "" || abs($slack) > 1e20 ? "" : [format %.3f $slack]}
    }
}

# Reference from the routed block
set expected {}
if {[catch {open $reference} source]} { fail "cannot run: $source" }
gets $source header
if {$header ne "port\tdirection\tsetup\thold"} { fail "cannot run: $reference has no port slack header" }
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { fail "cannot run: unread line in $reference: $line" }
    dict set expected [lindex $fields 0] [lrange $fields 2 3]
}
close $source

# Compare
set details [open $work/port_slacks.tsv w]
puts $details "port\tcheck\tmodel\tblock\tdifference"
set problems {}
set untimed {}
set worst {setup {0 ""} hold {0 ""}}
set compared 0
foreach {bit direction} $bits {
    if {$bit eq "core_clk"} continue
    set roles [expr {[dict exists $arcs $bit] ? [dict get $arcs $bit] : {}}]
    set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    set missing [lmap role $wanted { expr {$role in $roles ? [continue] : $role} }]
    if {![dict exists $expected $bit]} {
        lappend problems "$bit is missing from the block's reference"
        continue
    }
    set block [dict get $expected $bit]
    set timed [port_slacks $bit]
    if {[llength $missing] && [join $block ""] ne ""} {
        lappend problems "$bit has no [join $missing { or }] arc"
    } elseif {[llength $missing]} {
        lappend untimed $bit
    }
    foreach check {setup hold} want $block have $timed {
        if {$want eq "" && $have eq ""} continue
        if {$want eq "" || $have eq ""} {
            lappend problems "$bit $check slack is '$have' in the model and '$want' in the block"
            continue
        }
        incr compared
        set difference [expr {$have - $want}]
        puts $details [format "%s\t%s\t%.3f\t%.3f\t%.3f" $bit $check $have $want $difference]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $bit $have $want]
        }
        if {abs($difference) > $slack_target} {
            lappend beyond_target [format "%s %s %+.2f ps (%s: model %.2f, block %.2f)" \
                $bit $check $difference [expr {$difference > 0 ? "kinder" : "harsher"}] $have $want]
        }
        if {$difference > $kinder_limit || -$difference > $harsher_limit} {
            lappend problems [format "%s %s slack %.1f ps in the model, %.1f ps in the block, %+.1f ps apart" \
                $bit $check $have $want $difference]
        }
    }
}
close $details
foreach name [dict keys $expected] {
    if {[lsearch -exact $bits $name] < 0} { lappend problems "$name of the block is not a port of the model's top" }
}

sta::redirect_string_begin
check_setup -no_input_delay -unconstrained_endpoints -no_clock -loops
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} { lappend problems "check_setup: [lindex [split $unconstrained \n] 0]" }

dict for {check entry} $worst {
    lassign $entry difference bit have want
    if {$bit ne ""} {
        puts [format "Largest %s difference in %s: %+.2f ps at %s (model %.2f, block %.2f)" $check $label $difference $bit $have $want]
    }
}
foreach entry $beyond_target {
    puts [format "More than %.1f ps apart in %s: %s" $slack_target $label $entry]
}
if {[llength $untimed]} {
    puts "Without arcs in the model and untimed in the block: [join $untimed {, }]"
}
foreach problem [lrange $problems 0 19] { puts "  $problem" }
if {[llength $problems] || !$compared} {
    puts [format "FAIL liberty %s: %d problems, %d slacks compared, no kinder than %.1f ps and no harsher than %.1f ps" \
        $label [llength $problems] $compared $kinder_limit $harsher_limit]
    exit 1
}
puts [format "PASS liberty %s: %d port slacks agree with the block on the sign-off's parasitics, no kinder than %.1f ps and no harsher than %.1f ps, %d more than %.1f ps apart" \
    $label $compared $kinder_limit $harsher_limit [llength $beyond_target] $slack_target]
