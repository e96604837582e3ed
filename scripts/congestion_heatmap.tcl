# Global route of a placed DEF ($DEF) with the flow's layers and adjustments, and its congestion
# heat map on one layer ($LAYER) written as CSV ($OUT_CSV), for scripts/congestion_map.py

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

set_routing_layers -signal $signal_layers -clock M5-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_iterations 30 -allow_congestion

gui::set_heatmap Routing Layer $::env(LAYER)
gui::dump_heatmap Routing $::env(OUT_CSV)
