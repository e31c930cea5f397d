# ============================================================================
# module_picture.tcl
# Placement picture with cells coloured by module
# ============================================================================

# Run in a GUI session: QT_QPA_PLATFORM=offscreen openroad -gui -exit
# with PICTURE_DB and PICTURE_PNG set. Colours in order: the combiner, the
# table pipeline, the queue, the adder, the spare cells; other cells grey.
read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] \
               [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set groups {u_combiner 0 u_table. 1 u_queue 2 u_adder 3 spare_ 4}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {prefix group} $groups {
    if {[string match ${prefix}* $name]} {
      gui::highlight_inst $name $group
      break
    }
  }
}
save_image -area $area -resolution [expr {max([lindex $area 2], [lindex $area 3]) / 700.0}] $::env(PICTURE_PNG)
