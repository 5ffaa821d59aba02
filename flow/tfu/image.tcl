# Picture of a stage, from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 1500 $::env(IMAGE_FILE)
save_image -width 1500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} [file rootname $::env(IMAGE_FILE)]_cells.png
