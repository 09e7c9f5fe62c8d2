# Every cell of a block against a list of cell places: name, master, x, y, orientation

proc cells_unchanged {block places_file} {
  set places [dict create]
  set file [open $places_file]
  while {[gets $file line] >= 0} {
    dict set places [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  if {[dict size $places] == 0} {
    utl::error FLW 68 "$places_file lists no cell"
  }

  set changed 0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr count
    if {![dict exists $places $name]} {
      puts "cells error: new cell $name $now"
      incr changed
    } elseif {[dict get $places $name] ne $now} {
      puts "cells error: $name was [dict get $places $name], is $now"
      incr changed
    }
  }
  if {$count != [dict size $places]} {
    puts "cells error: [expr {[dict size $places] - $count}] cells fewer than in $places_file"
    incr changed
  }
  if {$changed > 0} {
    utl::error FLW 69 "$changed cells changed against [file tail $places_file]"
  }
  puts "trial figure cells_changed 0 of $count"
}
