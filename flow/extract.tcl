# Parasitics of the routed block, extracted from its DEF with the kit's rules

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Via resistances
# The database holds none for the cut layers. The platform's wire settings give them, in the
# Liberty's units, so one Liberty is read first for those units.
read_liberty [lindex $macro_libs 0]
source $platform_dir/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "via layer [$layer getName]: [$layer getResistance] ohm" }
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
