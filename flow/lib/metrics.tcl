# figures of a stage for the layout gate (checks/flow_gate.py), as one JSON object
proc write_metrics {path stage figures} {
  set out [open $path w]
  set lines [list [format {  "stage": "%s"} $stage]]
  dict for {key value} $figures {
    lappend lines [format {  "%s": %.1f} $key $value]
  }
  puts $out "\{\n[join $lines ",\n"]\n\}"
  close $out
}
