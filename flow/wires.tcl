source $::env(KIT_DIR)/setRC.tcl

# M8 and M9 carry only power, and the kit gives them no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

# Clock nets are routed on M5 and M6, whose resistance is far below the kit's clock estimate.
set_wire_rc -clock -layer M5
