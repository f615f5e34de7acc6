# The wire into one lane flop takes 150 ps, as a detoured leaf net would.
set pin [lindex [get_pins -hierarchical -filter "is_register_clock==1" u_lane*] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
set_assigned_delay -net -from $driver -to $pin 150
