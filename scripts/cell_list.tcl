# Cell list for scripts/drc_classes.py: instance, master, lower left x and
# y, width and height in um, a line each
# usage: openroad -exit scripts/cell_list.tcl (CELL_LIST_DB and CELL_LIST_OUT set)
read_db $::env(CELL_LIST_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(CELL_LIST_OUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
    [expr { double([$box xMin]) / $micron }] [expr { double([$box yMin]) / $micron }] \
    [expr { double([$box getDX]) / $micron }] [expr { double([$box getDY]) / $micron }]] "\t"]
}
close $out
