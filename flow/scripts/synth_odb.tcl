# ===========================================================================
# synth_odb.tcl  Database of a level's synthesized netlist, unplaced
# ===========================================================================

# The rtl check of signoff reads a level's netlist from a database. This
# one holds the synthesized netlist alone, for make rtl-synth-LEVEL.
source flow/scripts/load.tcl
write_db $::env(OUTPUT)
