set design bp_engine
source [file join [file dirname [info script]] .. lib setup.tcl]

read_physical
read_def [stage_file [setting IMAGE_STAGE place] def]

# the supply grid is hidden so that the placement shows through
set image [setting IMAGE_FILE [file join $stage_dir reports [setting IMAGE_STAGE place].png]]
file mkdir [file dirname $image]
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
