# Hand-off abstract of the top

source flow/stages/handoff_common.tcl
read_db $top_source/6_final.odb

# Obstruct every layer that the block uses over the whole die, as the
# partition's abstract does
set target $output/$design.lef
write_abstract_lef -bloat_occupied_layers $target

# Add the fuse keep-out, which the die-wide obstruction hides
set keepout "    # fuse keep-out, no cells or wires below TopMetal2\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  append keepout [format "    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" $layer {*}$fuse_keepout]
}

set channel [open $target]
set text [read $channel]
close $channel
set at [string first "\n  OBS\n" $text]
if {$at < 0} {
  error "$target has no obstruction to add to"
}
set text [string replace $text $at [expr {$at + 6}] "\n  OBS\n$keepout"]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "wrote $target"
