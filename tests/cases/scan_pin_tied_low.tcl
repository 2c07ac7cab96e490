# A netlist with one scan flop's SI tied low, which cuts its chain, or its SE, which makes the
# flop capture its functional input instead of its neighbour's bit.
lassign $argv netlist bad_netlist pin
if {$pin ni {SI SE}} {
  puts stderr "usage: scan_pin_tied_low.tcl NETLIST BAD_NETLIST SI|SE"
  exit 2
}
set handle [open $netlist]
set text [read $handle]
close $handle

# The thousandth scan flop of the netlist
set starts [regexp -all -indices -inline {(?n)^\s*SDFH\w+\s+\S+\s*\(} $text]
if {[llength $starts] < 1000} {
  puts stderr "only [llength $starts] scan flops in $netlist"
  exit 1
}
set start [lindex $starts 999 0]
set end [string first ";" $text $start]
set flop [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $flop ".$pin\(1'b0\)" broken]} {
  puts stderr "no $pin connection in: $flop"
  exit 1
}
puts "$pin tied low on [lindex [string trim $flop] 1]"

set handle [open $bad_netlist w]
puts -nonewline $handle [string replace $text $start $end $broken]
close $handle
