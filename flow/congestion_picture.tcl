read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# GLOBAL ROUTE
# The flow's layer adjustment, so that the map shows the room that the layout's own global route had.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
global_route -allow_congestion

# MAPS
# Heat maps need the full GUI, opened offscreen (QT_QPA_PLATFORM=offscreen) for the two pictures.
proc congestion_pictures {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 1200 $::env(PICTURE_ROUTING)
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1200 $::env(PICTURE_DENSITY)
}

gui::show congestion_pictures false
exit 0
