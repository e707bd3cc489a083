# ==============================================================================
# changes.tcl   Instance and net changes between ECO stages
# ==============================================================================
# A stage takes a record of its instances before its edits and writes, after
# them, every instance that is new, resized, moved or rewired and every net
# that such an instance touches now or touched before. Detailed routing
# destroys and routes again exactly the nets of these records.

proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] \
      [list [$master getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

proc write_changes {before path} {
  set after [instance_states]
  set instances {}
  set nets [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    lappend instances $name
    foreach {pin net} [lindex $state 4] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 4] {
        dict set nets $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 4] {
        dict set nets $net 1
      }
    }
  }

  set block [ord::get_db_block]
  set out [open $path w]
  foreach name $instances {
    puts $out "instance $name"
  }
  set count 0
  foreach name [lsort [dict keys $nets]] {
    if {[$block findNet $name] ne "NULL"} {
      puts $out "net $name"
      incr count
    }
  }
  close $out
  puts "changes: [llength $instances] instances, $count nets -> [file tail $path]"
}

proc read_changes {paths kind} {
  set names [dict create]
  foreach path $paths {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
      if {[string first "$kind " $line] == 0} {
        dict set names [string range $line [string length $kind]+1 end] 1
      }
    }
    close $handle
  }
  return [dict keys $names]
}
