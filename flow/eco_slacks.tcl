# Slack of the worst setup and hold endpoints, one line each, to compare the
# repair's estimate with extraction on the routed result (scripts/eco_vs_extract.py)
# An endpoint in several path groups keeps its worst slack.
proc write_endpoint_slacks {file} {
  set handle [open $file w]
  foreach {kind scene} {max slow min fast} {
    report_checks -path_delay $kind -format end -scenes $scene -digits 2 \
      -group_path_count 3000 -endpoint_path_count 1 -unique_paths_to_endpoint > $file.report
    set report [open $file.report]
    set worst {}
    foreach line [split [read $report] \n] {
      if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line - pin slack]} {
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
          dict set worst $pin $slack
        }
      }
    }
    close $report
    file delete $file.report
    dict for {pin slack} $worst {
      puts $handle [list $kind $pin $slack]
    }
  }
  close $handle
}
