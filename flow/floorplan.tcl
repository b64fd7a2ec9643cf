# ==============================================================
# floorplan.tcl  Outline from the netlist that placement starts from
# ==============================================================
#
# The floorplan step deletes the synthesis buffers (REMOVE_ABC_BUFFERS)
# and dead logic before placement; those cells are not counted in the
# starting utilization. A session of its own makes the same edits on the
# synthesized database and writes pimc_start.odb, and the outline is sized
# on that. The live session makes its own edits later, as the stock step does.

exec $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads 1 \
  $::env(PIMC_FLOW_DIR)/start_netlist.tcl >@ stdout 2>@ stderr

set outline_tcl $::env(OBJECTS_DIR)/pimc_outline.tcl
exec $::env(OPENROAD_EXE) -python -no_init -exit $::env(PIMC_FLOW_DIR)/floorplan.py outline \
  --odb $::env(RESULTS_DIR)/pimc_start.odb --tcl $outline_tcl >@ stdout 2>@ stderr
source $outline_tcl
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
