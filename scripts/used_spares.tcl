# List of the spare cells that an ECO connected, for the spare checks

# Reads the file named by USED_SPARES, if that is set and not empty, into a dict of instance ->
# {cell CELL pins {PIN NET ...}}. A list that can't be read stops the check, since a list
# half read would pass spares that were never compared.
proc read_used_spares {} {
  if {![info exists ::env(USED_SPARES)] || [string trim $::env(USED_SPARES)] eq ""} {
    return {}
  }
  set path [string trim $::env(USED_SPARES)]
  if {![file readable $path]} {
    puts "FAIL: no list of used spares at $path"
    exit 1
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set used {}
  set header 0
  set problems {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [lmap field [split $line ,] { string trim $field }]
    if {!$header} {
      if {$fields ne {instance cell pin net}} {
        lappend problems "line $number is not the header instance,cell,pin,net"
        break
      }
      set header 1
      continue
    }
    if {[llength $fields] != 4 || "" in $fields} {
      lappend problems "line $number does not hold four fields: $line"
      continue
    }
    lassign $fields instance cell pin net
    if {[dict exists $used $instance]} {
      if {[dict get $used $instance cell] ne $cell} {
        lappend problems "line $number gives $instance as $cell, an earlier line as [dict get $used $instance cell]"
      }
      if {[dict exists $used $instance pins $pin]} {
        lappend problems "line $number lists $instance/$pin a second time"
      }
    } else {
      dict set used $instance [dict create cell $cell pins {}]
    }
    dict set used $instance pins $pin $net
  }
  if {!$header && ![llength $problems]} {
    lappend problems "no header instance,cell,pin,net"
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts "FAIL: list of used spares $path: $problem"
    }
    exit 1
  }
  puts "Used spares: [dict size $used] from $path"
  return $used
}

# Writes the list for the spares named, from the database: one line for each signal pin, with
# the net that it is on
proc write_used_spares {block names path} {
  set handle [open $path w]
  puts $handle "instance,cell,pin,net"
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name to list as a used spare"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is open, so it can't be listed as used"
      }
      puts $handle [join [list $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName]] ,]
    }
  }
  close $handle
}
