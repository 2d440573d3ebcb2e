# Power of a final netlist at the typical corner from our own activity, by group and by instance

foreach name {CELL_LIB SRAM_LIB NETLIST SPEF SDC SAIF SAIF_SCOPE OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {CELL_LIB SRAM_LIB NETLIST SPEF SDC SAIF} {
  if {![file readable $::env($name)]} {
    puts "FAIL missing $::env($name)"
    exit 1
  }
}

# Design at the typical corner
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design lugworm
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Activity
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation

# Whole design, as the timer groups it
report_power -digits 6
set scene [sta::parse_scene keys]
set groups [sta::design_power $scene]
set out [open $::env(OUT_DIR)/groups.tsv w]
puts $out "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set index 0
foreach group {Total Sequential Combinational Clock Macro Pad} {
  puts $out "$group\t[join [lrange $groups $index [expr {$index + 3}]] \t]"
  incr index 4
}
close $out

# Each instance
set out [open $::env(OUT_DIR)/instances.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  set power [sta::instance_power $instance $scene]
  puts $out "[get_full_name $instance]\t[get_property $instance ref_name]\t[join [lrange $power 0 3] \t]"
}
close $out
puts "PASS power written to $::env(OUT_DIR)"
