# Final views: database, DEF, netlist, constraints and GDS

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Design and corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results_dir/6_eco.odb
set ::clock_tree_built 1
read_constraints

# Database and DEF for sign-off
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def

# Netlist without the cells that only fill rows or tie wells
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

# GDS, merged from the DEF and the kit's cell layouts by KLayout
set gds_files [lmap flavour {L SL} { file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds }]
exec klayout -zz -r [file join [file dirname [info script]] gds_merge.py] \
    -rd def_file=$results_dir/6_final.def \
    -rd gds_file=$results_dir/6_final.gds \
    -rd lyt=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd cell_gds=[join $gds_files] \
    -rd {empty_allowed=fake(ram|ram7|regfile)_.*} >@ stdout 2>@ stderr
