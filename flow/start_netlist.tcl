# ==============================================================
# start_netlist.tcl  The netlist that placement starts from
# ==============================================================
#
# Run in a session of its own from the floorplan hook, before the outline
# is sized. It makes the flow's own netlist edits that come ahead of
# placement (dead logic, and the synthesis buffers when REMOVE_ABC_BUFFERS
# is set) and writes the result, so that the outline is sized on the cells
# that are placed, not on buffers that the floorplan step deletes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

eliminate_dead_logic
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

set out $::env(RESULTS_DIR)/pimc_start.odb
write_db $out
puts "start netlist: [llength [[ord::get_db_block] getInsts]] instances, written to $out"
