# Picture of the core_clk and fabric_clk trees of a routed database: only
# the clock nets' wires, with the macros for orientation: PICTURE_DB to PICTURE_PNG
read_db $::env(PICTURE_DB)

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(PICTURE_PNG)
} false
