# Top abstract
source flow/top/setup.tcl

# write the abstract, every used layer blocked over the die but for the pins
# The top is a plain rectangle, so the chip needs to see no more of it than its pins and the
# layers it may not cross.
set base [file join $::env(STAGE_DIR) $::env(DESIGN)]
write_abstract_lef -bloat_occupied_layers $base.lef
set pins [llength [[ord::get_db_block] getBTerms]]
puts "abstract: wrote $base.lef with $pins pins"
