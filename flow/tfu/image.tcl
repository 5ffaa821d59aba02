# Picture of a stage, from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.5 $::env(IMAGE_FILE)
