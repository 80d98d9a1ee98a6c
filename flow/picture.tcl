read_db $::env(WQM_PICTURE_ODB)

# about 1,600 pixels across the die unless asked otherwise, cells and macros without wires
set pixels 1600
if { [info exists ::env(WQM_PICTURE_WIDTH)] } {
  set pixels $::env(WQM_PICTURE_WIDTH)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::wqm_picture_resolution [expr { $width / double($pixels) }]
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::wqm_picture_resolution $::env(WQM_PICTURE_PNG)
} false
