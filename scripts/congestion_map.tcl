# RUDY congestion of a placed or routed DEF, written as a CSV of grid cells. The heat maps need the GUI's
# data model, so this runs under openroad -gui with an offscreen display.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)
gui::dump_heatmap RUDY $::env(CONGESTION_CSV)
exit
