# Share of cycles in which each SRAM port is selected, from a SAIF of the final netlist

foreach name {CELL_LIB SRAM_LIB NETLIST SDC SAIF SAIF_SCOPE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] && $name ne "SAIF_SCOPE"} {
    puts "FAIL $name is not set or not readable"
    exit 1
  }
}

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design lugworm
read_sdc $::env(SDC)
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

# A port is selected while its chip select is low
set ports 0
set macros [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
foreach pin [get_pins -of_objects $macros -filter "name =~ csb*"] {
  set activity [get_property $pin activity]
  if {[lindex $activity 2] ni {user saif}} {
    puts "FAIL [get_full_name $pin] has no activity from the SAIF"
    exit 1
  }
  puts [format "select %s %.4f" [get_full_name $pin] [expr {1.0 - [lindex $activity 1]}]]
  incr ports
}
if {$ports != 20} {
  puts "FAIL $ports SRAM chip selects found, expected 20"
  exit 1
}
puts "PASS sram select"
