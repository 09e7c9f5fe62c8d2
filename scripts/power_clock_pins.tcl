# Register power with only the clock pins toggling, on a sign-off output folder

set signoff $::env(POWER_SIGNOFF_DIR)
set out_file $::env(POWER_OUT)

# Libraries as the sign-off power run read them
set source_file [open $signoff/power/power.tcl]
set libs {}
foreach line [split [read $source_file] \n] {
  if {[regexp {^set ::so::libs (\[list .*\])$} $line -> list_command]} {
    set libs [eval [string range $list_command 1 end-1]]
  }
}
close $source_file
if {[llength $libs] == 0} {
  puts "Error: no library list in $signoff/power/power.tcl"
  exit 1
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $signoff/layout/final.odb

set spef $signoff/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

# Freeze register data
# Every data pin and output of a standard-cell register gets no toggles and
# its own probability kept, so the only transitions left are on CLK.
set registers {}
foreach inst [all_registers -cells] {
  if {[llength [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]] == 0} continue
  lappend registers $inst
  foreach pin [get_pins -quiet -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {$port ni {D SI SE Q QN}} continue
    if {[$pin net] eq "NULL"} continue
    # Reading the activity back through the timer would propagate it again for every pin
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      puts "Error: $key has no activity"
      exit 1
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
  }
}

set table [open $out_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts "REGISTERS [llength $registers]"
