# Final timing of the routed block on its extracted parasitics, at both corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_constraints

foreach corner {slow fast} {
    puts [format "final %s: setup slack %.1f ps, hold slack %.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports_dir/6_final_hold.rpt
report_design_area
