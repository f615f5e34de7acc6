# One combiner flop loses its clock net.
set pin [lindex [get_pins -hierarchical -filter "is_register_clock==1" u_combiner.*] 0]
[sta::sta_to_db_pin $pin] disconnect
