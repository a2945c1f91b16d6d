# asap7 routing grid; M2 carries seven tracks in every 0.27 um row
foreach {layer pitch offset} {M1 0.036 0.009  M3 0.036 0.009} {
  make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
}
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.270 -y_offset $offset
}
make_tracks M4 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.048 -y_offset 0.012
make_tracks M5 -x_pitch 0.048 -x_offset 0.012 -y_pitch 0.048 -y_offset 0.012
make_tracks M6 -x_pitch 0.048 -x_offset 0.012 -y_pitch 0.064 -y_offset 0.016
make_tracks M7 -x_pitch 0.064 -x_offset 0.016 -y_pitch 0.064 -y_offset 0.016
foreach layer {M8 M9} {
  make_tracks $layer -x_pitch 0.080 -x_offset 0.116 -y_pitch 0.080 -y_offset 0.116
}
