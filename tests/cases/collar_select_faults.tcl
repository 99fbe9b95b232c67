# Two faults on the collar select paths: the select wire of the first strip takes 1,800 ps, more
# than two core cycles, and the write table macro's clock arrives 400 ps late, after the select.
set select_pin [lindex [lsort [lmap pin [collar_select_registers] { get_full_name $pin }]] 0]
set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $select_pin]] -filter "direction == input"] 0]
set_assigned_delay -net -from [get_pins $select_pin] -to $load 1800
puts "case: select wire from $select_pin to [get_full_name $load] set to 1800 ps"

set clock_pin [get_pins u_tracker.u_write_table.u_macro/clk]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 400
puts "case: clock wire from [get_full_name $driver] to [get_full_name $clock_pin] set to 400 ps"
