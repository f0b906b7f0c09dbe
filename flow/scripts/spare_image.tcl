# Picture of a level's spare cells, highlighted over its cells and macros
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
select -name "spare_*" -type Inst -highlight 0
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
