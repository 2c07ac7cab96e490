# Lists of used spares that differ from the small ECO of spare_eco.tcl in one way each, written
# from its own list (arguments: that list and a folder for the others):
#   net_changed       the gate's input A listed on the net of its input B
#   pin_missing       the gate's output left out
#   pin_extra         a pin C, which NOR2x1 lacks
#   cell_changed      the gate listed as a NAND2x1
#   instance_unknown  the gate listed as spare_2_04_nor2_7, which the layout lacks
if {[llength $argv] != 2} {
  puts stderr "usage: used_spares_list_differs.tcl LIST FOLDER"
  exit 2
}
lassign $argv list_file folder
set handle [open $list_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set gate_lines [lsearch -all -inline $lines spare_2_04_nor2_0,NOR2x1_*]
set input_a [lsearch -inline $gate_lines *,A,*]
set input_b [lsearch -inline $gate_lines *,B,*]
set output [lsearch -inline $gate_lines *,Y,*]
if {$input_a eq "" || $input_b eq "" || $output eq ""} {
  puts stderr "no NOR2 spare_2_04_nor2_0 with pins A, B and Y in $list_file"
  exit 1
}

proc write_list {name lines} {
  global folder
  set handle [open [file join $folder $name.csv] w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "wrote [file join $folder $name.csv]"
}
proc replace_field {line index value} {
  join [lreplace [split $line ,] $index $index $value] ,
}

set b_net [lindex [split $input_b ,] 3]
set position [lsearch -exact $lines $input_a]
write_list net_changed [lreplace $lines $position $position [replace_field $input_a 3 $b_net]]
write_list pin_missing [lsearch -all -inline -not -exact $lines $output]
write_list pin_extra [concat $lines [list [replace_field $input_a 2 C]]]
write_list cell_changed [lmap line $lines {
  expr {$line in $gate_lines ? [string map {NOR2x1 NAND2x1} $line] : $line}
}]
write_list instance_unknown [lmap line $lines {
  expr {$line in $gate_lines ? [replace_field $line 0 spare_2_04_nor2_7] : $line}
}]
