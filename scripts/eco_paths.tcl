# Setup and hold at the paths that the release 1.2 change made, on the sign-off's parasitics

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set libs [dict get [dict create slow $slow_libs typical [concat [corner_libs TT $vt_flavours] $macro_libs] fast $fast_libs] $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $results_dir/6_final.def
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
read_spef $results_dir/6_final.spef

# The register, and the flop behind it on its chain
# On the routed block before the change there is no such register, and only irq is reported.
set register ""
set scan_next ""
if {[file exists $results_dir/spare_use.tsv]} {
    set source [open $results_dir/spare_use.tsv]
    gets $source
    set register ""
    while {[gets $source line] >= 0} {
        lassign [split $line \t] group instance master x y use
        if {[string match "register *" $use]} { set register $instance }
    }
    close $source
    if {$register eq ""} { error "eco_paths: spare_use.tsv names no register" }
    set source [open $results_dir/scan_chains.tsv]
    gets $source
    set previous ""
    set scan_next ""
    while {[gets $source line] >= 0} {
        lassign [split $line \t] chain position instance
        if {$previous eq $register} { set scan_next $instance }
        set previous $instance
    }
    close $source
    if {$scan_next eq ""} { error "eco_paths: the chain table has no flop behind $register" }
}

puts "eco_paths: $mode $corner, register $register, next on its chain $scan_next"
set irq_d [get_pins -of_objects [get_cells {u_stream_out.irq$_DFFE_PP_}] -filter "lib_pin_name == D"]
set paths_of_interest [list "irq D" {} $irq_d]
if {$register ne ""} {
    lappend paths_of_interest "register D" {} [get_pins $register/D] "register SI" {} [get_pins $register/SI] \
        "chain successor SI" {} [get_pins $scan_next/SI] "register to irq D" [get_cells $register] $irq_d
}
foreach {label from pins} $paths_of_interest {
    set from_option [expr {[llength $from] ? [list -from $from] : {}}]
    foreach path {max min} {
        set check [dict get {max setup min hold} $path]
        set paths [find_timing_paths -path_delay $path {*}$from_option -to $pins -group_path_count 1]
        if {![llength $paths]} {
            puts "eco_paths: $label $check: no timed path"
            continue
        }
        set timing_path [lindex $paths 0]
        puts [format "eco_paths: %s %s slack %.1f ps from %s" $label $check \
            [get_property $timing_path slack] [get_full_name [get_property $timing_path startpoint]]]
        report_checks -path_delay $path {*}$from_option -to $pins -format full_clock_expanded -fields {slew cap} -digits 1
    }
}
foreach path {max min} {
    puts [format "eco_paths: design worst %s slack %.1f ps" [dict get {max setup min hold} $path] [sta::time_sta_ui [sta::worst_slack_cmd $path]]]
}
