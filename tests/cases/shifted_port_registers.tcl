# Every port register's clock arrives about 50 ps late, each by the same wire delay on its clock
# pin at every corner, while the other registers stay where they are. Clock gates with a port
# on their enable path are left alone, because moving them would move their other registers too.
set shifted 0
foreach name [dict keys $port_registers] {
  if {[string match ICG* [get_property [get_cells $name] ref_name]]} {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  foreach corner $corners {
    set_assigned_delay -scene $corner -net -from $driver -to $clock_pin 50
  }
  incr shifted
}
puts "case: clock wires of $shifted port registers set to 50 ps"
