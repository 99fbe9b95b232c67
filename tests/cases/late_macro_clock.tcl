# The clock of the write table macro arrives 400 ps late: its clock wire is given that delay.
set clock_pin [get_pins u_tracker.u_write_table.u_macro/clk]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 400
puts "case: clock wire from [get_full_name $driver] to [get_full_name $clock_pin] set to 400 ps"
