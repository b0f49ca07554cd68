set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# PICTURE SETTINGS
# The die with a band on its right for the title and legend, at about 2000 pixels wide
set legend_width 110.0
set picture_resolution 0.2

proc picture_view {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::clear_labels
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
}

# Title and legend lines, each {text colour}, in the band right of the die
proc picture_title {title lines} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {[ord::dbu_to_microns [$die xMax]] + 8.0}]
  set y [expr {[ord::dbu_to_microns [$die yMax]] - 26.0}]
  gui::add_label $x $y $title "top left" white 22
  set y [expr {$y - 14.0}]
  foreach line $lines {
    lassign $line text colour
    gui::add_label $x $y $text "top left" $colour 16
    set y [expr {$y - 9.0}]
  }
}

proc picture_save {name} {
  global legend_width picture_resolution
  set die [[ord::get_db_block] getDieArea]
  set area [list -4.0 -4.0 \
    [expr {[ord::dbu_to_microns [$die xMax]] + $legend_width}] \
    [expr {[ord::dbu_to_microns [$die yMax]] + 4.0}]]
  save_image -area $area -resolution $picture_resolution $::env(PICTURE_DIR)/$name
}
