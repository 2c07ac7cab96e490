# A list of used spares that names the flop levels_in_force in its place, for check-eco-paths-bad:
# tclsh eco_paths_list.tcl NETLIST LIST
lassign $argv netlist list

set file [open $netlist]
set text [read $file]
close $file

# The flop's instance, with its escaped name, and the net on its QN
if {![regexp {\n\s*(\S+)\s+\\(\S*u_output\.levels_in_force\S*)\s+\((.*?)\);} $text -> cell instance pins]} {
  puts "FAIL: no levels_in_force flop in $netlist"
  exit 1
}
if {![regexp {\.QN\(\s*(\\?\S+)\s*\)} $pins -> net]} {
  puts "FAIL: $instance has no net on QN"
  exit 1
}

set file [open $list w]
puts $file "instance,cell,pin,net"
puts $file "$instance,$cell,QN,[string trimleft $net \\]"
close $file
puts "wrote $list: $instance QN"
