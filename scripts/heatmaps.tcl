# Placement density before filler cells, or congestion of the global route after repair with
# the route stage's settings, as a CSV grid for scripts/heatmap_image.py. The heat maps come
# from the GUI module, so this runs under 'openroad -gui' with Qt's offscreen platform.
set build $::env(BUILD)
set out $::env(HEATMAP_OUT)

if {$::env(HEATMAP) eq "density"} {
  read_db $build/5_eco.odb
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  gui::dump_heatmap Placement $out/density.csv
} else {
  read_db $build/5_1_grt.odb
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3-M6 0.25
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out/congestion.csv
}
exit
