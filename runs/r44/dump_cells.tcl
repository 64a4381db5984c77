# dump_cells.tcl: every instance (name, master, location, orientation, status) and net (name, type, pins) of a database, one per line, for comparing two runs' databases with diff.
# DB=database OUT=file openroad -exit -no_init runs/r44/dump_cells.tcl
read_db $::env(DB)
set f [open $::env(OUT) w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  puts $f "I [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] dt=[$inst isDoNotTouch]"
}
foreach net [$block getNets] {
  set pins {}
  foreach it [$net getITerms] { lappend pins [[$it getInst] getName]/[[$it getMTerm] getName] }
  puts $f "N [$net getName] [$net getSigType] [$net isSpecial] dt=[$net isDoNotTouch] ndr=[expr {[$net getNonDefaultRule] eq "NULL" ? "-" : [[$net getNonDefaultRule] getName]}] [lsort $pins]"
}
close $f
