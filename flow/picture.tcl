# Picture of a stage's layout in OpenROAD's viewer, without a display

read_lef [set ::env(KIT_TECH_LEF)]
read_lef [set ::env(KIT_CELL_LEF)]
foreach lef [set ::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
read_def [set ::env(PICTURE_DEF)]

# The viewer draws only once it runs, so the drawing goes in as its script
gui::show [join {
  gui::fit
  {gui::set_display_controls * visible false}
  {gui::set_display_controls Layers/* visible true}
  {gui::set_display_controls Instances/* visible true}
  {gui::set_display_controls Instances/Physical/* visible false}
  {gui::set_display_controls Shape\ Types/* visible true}
  {gui::set_display_controls Shape\ Types/Routing/* visible false}
  {gui::set_display_controls Misc/Instances/Blockages visible true}
  {gui::set_display_controls Misc/Scale\ bar visible true}
  {select -type Inst -name spare_* -highlight 2}
  {save_image -resolution 2.0 $::env(PICTURE_PNG)}
} "\n"] false
exit
