source flow/eco/eco.tcl

# Violations in a report of the detailed router. A missing report counts as a failure.
proc count_violations {path} {
  if {![file exists $path]} {
    error "no violation report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
