# ECO stages, fill session: fillers in the free sites around the new cells, supplies connected, on the database
# with the routed ECO nets spliced in.
# Called by flow/eco_clock.tcl and flow/eco_hold.tcl with FLOW_ECO_ODB and FLOW_ECO_FILLED set.
source flow/settings.tcl
load_stage $::env(FLOW_ECO_ODB) 0
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
write_db $::env(FLOW_ECO_FILLED)
