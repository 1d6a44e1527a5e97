# Layout picture of a database, for the documents: cells, the signal layers Metal2 to Metal5
# and the TopMetal1 supply straps
read_db $::env(DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 900 $::env(IMAGE)
exit
