# Abstract of the routed block for the top level
read_db $::env(BUILD)/final.odb
set lef $::env(HANDOFF)/urx.lef
write_abstract_lef -bloat_occupied_layers $lef

# TopMetal1 carries only the supply straps, which are the pins, so the whole-layer obstruction
# that the writer puts over them is dropped
set file [open $lef]
set text [read $file]
close $file
if {[regsub {\n    LAYER TopMetal1 ;\n( +RECT [^\n]*\n)+} $text "\n" text] != 1} {
  error "no TopMetal1 obstruction in $lef"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
