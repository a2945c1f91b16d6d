set design sawfly_bp
source [file join [file dirname [info script]] .. lib setup.tcl]

read_physical
set stage [setting PICTURE_STAGE place]
read_def [stage_file $stage def]

# cells and pins only, so the channels' contents show between the engines
proc draw_picture {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  file mkdir [file dirname $path]
  save_image -resolution [setting PICTURE_RESOLUTION 0.25] $path
}
gui::show "draw_picture [file join $stage_dir reports $stage.png]" false
