# Hand-off views: abstract LEF and the timing model of one mode and corner (VIEW_MODE, VIEW_CORNER)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# One corner a session
# With several corners loaded, the fast model takes the slow clock-to-output times and
# hides hold misses at the top level.
set corner $::env(VIEW_CORNER)
set mode [setting_from_env VIEW_MODE func]
set view_libs [dict create \
    slow $slow_libs \
    typical [concat [corner_libs TT $vt_flavours] $macro_libs] \
    fast $fast_libs]
foreach lib [dict get $view_libs $corner] { read_liberty $lib }
read_db $results_dir/6_final.odb

# Timer settings of the layout tool's own, so that the views time gates as the sign-off does
set hook [file join [file dirname [info script]] .. tools hooks views.tcl]
if {[file exists $hook]} { source $hook }

# Constraints without the driving cells
# A driving cell on the clock port would be counted into every arc of the model.
# In scan_shift, scan_en is left free as in the delivered constraints: held at 1, it passes no
# rising edge through the clock gates in the timer, and the flops behind them would go untimed.
set mode_sdc [mode_sdc $mode]
set source [open $mode_sdc]
set text [read $source]
close $source
set view_name [expr {$mode eq "func" ? "${design_top}_$corner" : "${design_top}_${mode}_$corner"}]
set view_sdc $results_dir/views_${mode}_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {$mode eq "scan_shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} $line]} continue
    puts $target $line
}
close $target

# The parasitics come before the constraints, so that the reference register of the port
# budgets is chosen on the routed clock tree, and again after them for the port loads.
set_flow_rc
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $results_dir/6_final.spef

# Views
write_timing_model -library_name $view_name -cell_name $design_top $results_dir/$view_name.lib
if {$mode eq "func" && $corner eq "typical"} {
    set lef_file $results_dir/$design_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Top layers open
    # M8 and M9 hold only the supply straps, which are pins of the abstract, and the core's grid
    # joins them on these layers over the whole block, so they get no obstruction.
    set source [open $lef_file]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set in_obstruction 0
    set dropping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set dropping [expr {$layer in {M8 M9}}]
        }
        if {!($in_obstruction && $dropping)} { lappend kept $line }
    }
    set target [open $lef_file w]
    puts -nonewline $target [join $kept \n]
    close $target
}
