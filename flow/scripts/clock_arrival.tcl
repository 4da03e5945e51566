# ==============================================================================
# clock_arrival.tcl : clock arrival at registers and SRAM pins
# ==============================================================================

# Rising-edge arrival at a clock pin, midway between early and late.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins without clock gates and SRAMs.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
    lappend pins $pin
  }
  return $pins
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# The flop that drives a port, through any buffers in between.
proc port_register {port} {
  set pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
  while {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential]} {
    set cell [get_cells -of_objects $pin]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  return [get_cells -of_objects $pin]
}

# Mean, least and greatest arrival over the registers.
proc register_arrival_spread {scene} {
  set times [lmap pin [register_clock_pins] { clock_arrival $pin $scene }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc report_clock_arrivals {scene} {
  lassign [register_arrival_spread $scene] mean least greatest
  puts [format "clock %s: registers mean %.1f, least %.1f, greatest %.1f, spread %.1f ps" \
    $scene $mean $least $greatest [expr {$greatest - $least}]]
  foreach pin [sram_clock_pins] {
    set time [clock_arrival $pin $scene]
    puts [format "  %-40s %7.1f  %+6.1f" [get_full_name $pin] $time [expr {$time - $mean}]]
  }
  set pin [get_pins [get_full_name [port_register arr_ready]]/CLK]
  set time [clock_arrival $pin $scene]
  puts [format "  %-40s %7.1f  %+6.1f" [get_full_name $pin] $time [expr {$time - $mean}]]
}
