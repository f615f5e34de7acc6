set database $::env(MEASURE_DB)
set net $::env(DROP_NET)
set supply $::env(DROP_SUPPLY)
set scale $::env(POWER_SCALE)
set folder $::env(DROP_DIR)

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}

# GRID RESISTANCE
# The flow's wire settings give M8 and M9 their resistance, which the kit leaves at zero.
source flow/wires.tcl
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
    puts "DROP_LAYER $layer [[$tech findLayer $layer] getResistance] ohm per square"
}

# INSTANCE POWER
# Every instance takes its power from the file, times the scale. An instance left out would take the tool's own
# estimate from default activity, so the count is printed for the check.
set block [ord::get_db_block]
set count 0
set total 0.0
set in [open $folder/instances.power]
while {[gets $in line] >= 0} {
    lassign $line name watts
    set watts [expr {$scale * $watts}]
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
    set total [expr {$total + $watts}]
}
close $in
puts "DROP_POWER instances $count of [llength [$block getInsts]] total_w $total scale $scale"

# STATIC DROP
# The supply net is held at the supply at its feed points, the ground net at zero.
set volts [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0.0 : $supply}]
set_pdnsim_net_voltage -net $net -voltage $volts
analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv
puts "DROP_DONE $net"
