# Stand-alone SDC of one mode at one corner, with the port budgets as plain numbers

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc [mode_sdc $mode]
set output $::env(HANDOFF_OUTPUT)
set corner_names {slow "SS, 0.63 V, 100 C" typical "TT, 0.7 V, 25 C" fast "FF, 0.77 V, 0 C"}
set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]

# Routed block with the project's constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $results_dir/6_final.def

# The parasitics come first, so that the reference register is chosen on the routed clock tree,
# and again after the constraints, whose port loads are timed wrongly until then.
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1

# Scan enable free in scan_shift
# With SE held at 1, OpenSTA passes no rising edge through the kit's clock gate cell, which
# leaves the flops behind the ten clock gates untimed. With scan_en free every path is timed
# at the shift period, and the port budgets stay as they are.
if {$mode eq "scan_shift"} {
    set source [open $source_sdc]
    set text [read $source]
    close $source
    set free_sdc $output.free
    set target [open $free_sdc w]
    foreach line [split $text \n] {
        if {![regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} $line]} { puts $target $line }
    }
    close $target
    set source_sdc $free_sdc
}
read_sdc $source_sdc
read_spef $results_dir/6_final.spef
set mean [mean_clock_arrival core_clk]
set written $output.resolved
write_sdc -no_timestamp $written

# Reference pins to numbers
# OpenSTA takes the late arrival at a reference pin for -max and the early one for -min, at launch and
# capture alike, so the same choice keeps every port slack of the block as it was.
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set source [open $written]
set lines {}
set references {}
while {[gets $source line] >= 0} {
    if {![string match *-reference_pin* $line]} {
        lappend lines $line
        continue
    }
    if {![regexp $pattern $line -> command delay before pin_name after]} {
        error "handoff_sdc: unread reference pin in: $line"
    }
    set options "$before $after"
    if {[string match *-clock_fall* $options]} {
        error "handoff_sdc: a falling clock edge at a reference pin is not resolved: $line"
    }
    if {![dict exists $references $pin_name]} {
        set pin [get_pins $pin_name]
        dict set references $pin_name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    lassign [dict get $references $pin_name] early late
    if {$early eq "" || $late eq ""} {
        error "handoff_sdc: reference pin $pin_name has no clock arrival"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    foreach side {max min} arrival [list $late $early] {
        if {[string match "*-$side *" "$options "] || ![regexp -- {-(max|min) } "$options "]} {
            set plain [regsub -all {\s+} [string map [list "-$side " ""] "$before $after"] " "]
            lappend lines [format "%s %.4f -%s %s" $command [expr {$delay + $sign * $arrival}] $side [string trim $plain]]
        }
    }
}
close $source
file delete $written
if {$mode eq "scan_shift"} { file delete $free_sdc }

set text [join $lines \n]
if {[regexp -line {^\s*source\M.*$|-reference_pin|(?:^|[\s\{"\[])/[A-Za-z0-9_.-]+/\S*} $text found]} {
    error "handoff_sdc: the result still sources a file, names a reference pin or a path: $found"
}

# Delivered file
set target [open $output w]
puts $target "# Peipus-SE ($design_top), mode $mode, corner $corner ([dict get $corner_names $corner])"
puts $target "# Written by scripts/handoff_sdc.tcl from constraints/[file tail $source_sdc] on the routed layout."
puts $target "# Units are ps and fF. Port delays count from the clock port core_clk."
dict for {pin_name arrival} $references {
    lassign $arrival early late
    puts $target [format "# The project's budgets count from the clock arrival at %s," $pin_name]
    puts $target [format "# %.1f ps early and %.1f ps late at this corner, so the late arrival is added to every" $early $late]
    puts $target "# -max input delay and taken from every -max output delay, and the early one likewise for -min."
}
puts $target [format "# Mean clock arrival over the registers that this mode clocks: %.1f ps." $mean]
if {$mode eq "scan_shift"} {
    puts $target "# scan_en is left free, unlike in the project's constraints, because OpenSTA passes no rising"
    puts $target "# edge through the kit's clock gate cell with SE held at 1. Every path is timed at the shift period."
}
puts $target $text
close $target
puts [format "handoff_sdc: %s %s, mean arrival %.2f ps, %d reference pins" $mode $corner $mean [dict size $references]]
dict for {pin_name arrival} $references {
    puts [format "handoff_sdc: reference %s early %.2f late %.2f" $pin_name {*}$arrival]
}
