# GLOBAL ROUTE OVERFLOW
# Detailed routing starts only from a global route whose overflow the router can absorb: at most
# five edges, each one track short and with tracks of its own. An edge without tracks lies over a
# macro, and the router detours such a net round it, far from what repair timed (R18 B0: -92.6 ps
# on one clock gate's enable). The router writes its report only where it finds congestion, so a
# missing report is a route without overflow. The route stage and the ECO stage's full reroute
# both start their detailed route through this gate.
proc check_global_overflow {report} {
  if {![file exists $report]} {
    return
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set edges [regexp -all -inline -line {capacity:(\d+) usage:(\d+) overflow:(\d+)} $text]
  if {[llength $edges] / 4 != [regexp -all -line {^violation type:} $text]} {
    stage_error "unparsed entries in $report"
  }
  set count 0
  set blocking 0
  foreach {all capacity usage overflow} $edges {
    incr count
    if {$capacity == 0 || $overflow > 1} {
      incr blocking
    }
  }
  if {$count > 5 || $blocking > 0} {
    stage_error "global routing left $count congested edges, $blocking of them without tracks or short by more than one, see $report"
  }
  if {$count > 0} {
    puts "detailed routing starts with $count edges one track short, see $report"
  }
}
