# Count the markers in a detailed route report
proc drc_count { report } {
  if { ![file exists $report] } {
    utl::error FLW 961 "The detailed router wrote no report $report."
  }
  set stream [open $report]
  set count 0
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } {
      incr count
    }
  }
  close $stream
  if { $count == 0 && [file size $report] > 0 } {
    utl::error FLW 962 "No violation was read from the non-empty report $report."
  }
  return $count
}
