# Delivered SDC read with the delivered netlist: every constraint must find its objects

set label [expr {[info exists ::env(CHECK_SDC)] ? [file rootname [file tail $::env(CHECK_SDC)]] : "?"}]

proc fail {message} {
    puts "FAIL sdc $::label: $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set netlist $::env(CHECK_NETLIST)
    set sdc_file $::env(CHECK_SDC)
    set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]
    set source [open $sdc_file]
    set text [read $source]
    close $source
    set project_sdc [mode_sdc $mode]
    set source [open $project_sdc]
    set project_text [read $source]
    close $source
} message]} {
    fail "cannot run: $message"
}

# A stand-alone file sources nothing and names no file of the machine that wrote it.
set commands [regexp -all -line {^\s*[a-z_]+\M} $text]
if {!$commands} { fail "no command in $sdc_file" }
if {[regexp -line {^\s*source\M.*$} $text found]} { fail "it sources another file: $found" }
if {[regexp -line {(?:^|[\s\{"\[])(/[A-Za-z0-9_.-]+/\S*)} $text -> path]} { fail "it names the path $path" }

# Design rules of the mode's constraints, each with its value
proc design_rules {text} {
    set rules {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(set_max_transition|set_max_fanout)\s+(?:(-clock_path|-data_path)\s+)?([0-9.]+)\s} $line -> command option value]} {
            dict set rules [string trim "$command $option"] $value
        }
    }
    return $rules
}
set wanted [design_rules $project_text]
if {![dict size $wanted]} { fail "cannot run: no set_max_transition or set_max_fanout in [file tail $project_sdc]" }
set delivered [design_rules $text]
dict for {rule value} $wanted {
    if {![dict exists $delivered $rule]} { fail "the design rule '$rule $value' of [file tail $project_sdc] is missing" }
    if {abs([dict get $delivered $rule] - $value) > 1e-6} {
        fail "the design rule '$rule' is [dict get $delivered $rule] here and $value in [file tail $project_sdc]"
    }
}

if {[catch {
    foreach lib $libs { read_liberty $lib }
    sta::redirect_string_begin
    read_verilog $netlist
    link_design $design_top
    set messages [sta::redirect_string_end]
} message]} {
    fail "cannot run: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages found]} { fail "reading the netlist: $found" }

# Unmatched names are only warnings to the timer, so any warning fails here.
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
if {$status} { fail "read_sdc stopped: $message" }
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $warnings]} {
    foreach warning [lrange $warnings 0 9] { puts "  $warning" }
    fail "[llength $warnings] warnings, such as: [lindex $warnings 0]"
}

# Every endpoint timed, summed by pin name
sta::redirect_string_begin
check_setup -verbose -no_input_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
set unchecked [split [string trim [sta::redirect_string_end]] \n]
if {[llength $unchecked]} {
    set kinds {}
    foreach line [lrange $unchecked 1 end] { dict incr kinds [regsub {\[\d+\]$} [lindex [split [string trim $line] /] end] ""] }
    set largest [lrange [lsort -integer -decreasing -stride 2 -index 1 $kinds] 0 5]
    puts "  [lindex $unchecked 0] ([join [lmap {kind count} $largest { string cat "$count $kind" }] {, }])"
    fail "every constraint matched, but check_setup reports: [string trim [lindex $unchecked 0]]"
}

puts [format "PASS sdc %s: %d commands read with %s at %s, none unmatched, check_setup clean, design rules %s" \
    $label $commands [file tail $netlist] $corner [join [dict keys $wanted] {, }]]
