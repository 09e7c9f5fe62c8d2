# Port budget table of the partition by port group

lassign $argv budgets lef sdc csv
if {![file exists $budgets]} {
  puts stderr "port budget table $budgets is missing"
  exit 1
}

# The table alone, with every other command of the file ignored
# port_budgets holds six words a group: group, direction, the share of the period
# outside the partition in the func and the shift mode (percent, or a dash where
# the mode does not time the group), the hold term in ps and the port patterns.
# slow_hold_terms gives the terms at SS where they differ.
set reader [interp create]
$reader eval {proc unknown {args} {}}
$reader eval [list source $budgets]
if {![$reader eval {info exists port_budgets}]} {
  puts stderr "$budgets sets no port_budgets"
  exit 1
}
set rows [$reader eval {set port_budgets}]
set slow_terms [$reader eval {expr {[info exists slow_hold_terms] ? $slow_hold_terms : {}}}]
interp delete $reader

# Signal ports of the abstract, clocks aside
set channel [open $lef]
set ports {}
set directions {}
set name ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set use SIGNAL
    set direction ""
  } elseif {$name ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
  } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
  } elseif {$name ne "" && [string trim $line] eq "END $name"} {
    if {$use eq "SIGNAL"} {
      lappend ports $name
      dict set directions $name [string tolower $direction]
    }
    set name ""
  }
}
close $channel

# Period of clk in the written functional SDC
set channel [open $sdc]
if {![regexp -line {^create_clock -name clk -period ([0-9.]+)} [read $channel] -> period]} {
  puts stderr "$sdc has no period for clk"
  exit 1
}
close $channel

set output [open $csv w]
puts $output "group,direction,ports,port_count,func_outside_percent,func_outside_ps,shift_outside_percent,hold_ps,hold_ss_ps"
set placed {}
set failed 0
if {[llength $rows] % 6} {
  puts stderr "port_budgets does not hold six words a group"
  exit 1
}
set groups 0
foreach {group direction func shift hold patterns} $rows {
  incr groups
  set matched [lsort -unique [concat {*}[lmap pattern $patterns {lsearch -all -inline -glob $ports $pattern}]]]
  if {![llength $matched]} {
    puts stderr "port group $group matches no port of the abstract"
    set failed 1
  }
  foreach port $matched {
    dict lappend placed $port $group
    if {[dict get $directions $port] ne [expr {$direction eq "in" ? "input" : "output"}]} {
      puts stderr "port $port of group $group is an [dict get $directions $port], not an ${direction}put"
      set failed 1
    }
  }
  foreach value [list $func $shift] {
    if {$value ne "-" && ![string is double -strict $value]} {
      puts stderr "group $group has the share '$value'"
      exit 1
    }
  }
  set outside [expr {$func eq "-" ? "-" : [format %.1f [expr {$func / 100.0 * $period}]]}]
  set hold_ss [expr {[dict exists $slow_terms $group] ? [dict get $slow_terms $group] : $hold}]
  puts $output [format "%s,%s,%s,%d,%s,%s,%s,%s,%s" $group $direction [join $patterns " "] [llength $matched] \
    $func $outside $shift $hold $hold_ss]
}
close $output

# Each signal port but the clock in exactly one group
foreach port $ports {
  if {$port eq "clk"} {
    continue
  }
  if {![dict exists $placed $port]} {
    puts stderr "port $port is in no group"
    set failed 1
  } elseif {[llength [dict get $placed $port]] > 1} {
    puts stderr "port $port is in groups [dict get $placed $port]"
    set failed 1
  }
}
if {$failed} {
  file delete $csv
  exit 1
}
puts [format "port budgets: %d groups, %d ports, period %g ps" $groups [dict size $placed] $period]
