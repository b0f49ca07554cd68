# A failed command would leave the offscreen window waiting for input, so every error exits.
if {[catch {
source $::env(FLOW_DIR)/picture_common.tcl
source $::env(FLOW_DIR)/settings.tcl
read_def $::env(FLOW_OUT)/6_global_route.def

# GLOBAL ROUTE AGAIN
# The heat map needs the router's own grid, which a DEF and its guides do not carry, so
# the placed design of the global route stage is routed again here with its layers.
set_routing_layers -signal $signal_layers -clock M4-M7
global_route -allow_congestion -verbose

# CONGESTION MAP
picture_view
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 200
gui::dump_heatmap Routing $::env(FLOW_OUT)/congestion.csv
picture_title "Global route congestion" [list \
  [list "6_global_route placement, routed again" white] \
  [list "usage over capacity of each gcell," white] \
  [list "all layers, signals on $signal_layers" white] \
  [list "macros block the lower layers, so" white] \
  [list "their area reads about 75 to 100%" white]]
picture_save congestion.png
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
