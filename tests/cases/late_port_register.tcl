# The leaf buffer that clocks the register behind cpl_valid is swapped for a delay cell, so
# that register and its neighbours arrive well after the mean of the port registers.
set path_end [lindex [find_timing_paths -to [get_ports cpl_valid] -path_delay max] 0]
set register [get_cells -of_objects [get_property $path_end startpoint]]
set clock_pin [get_pins [get_full_name $register]/CLK]
set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
replace_cell $leaf HB4xp67_ASAP7_75t_L
puts "case: leaf buffer [get_full_name $leaf] of [get_full_name $clock_pin] is now a delay cell"
