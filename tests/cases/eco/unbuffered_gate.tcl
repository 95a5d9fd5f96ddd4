# Bad case of the ECO stage: the routed database with the ready gate's A1 taken off its port buffer
# and put on s_axis_tlast itself. flow/eco.tcl must stop on it, since the path it edits is gone.
# Usage: laypnr ... tests/cases/eco/unbuffered_gate.tcl, with ECO_BAD_FROM and ECO_BAD_TO set.
read_db $::env(ECO_BAD_FROM)/detail_route.odb
set block [ord::get_db_block]
set a1 [[$block findInst u_ready_gate.u_cell] findITerm A1]
$a1 disconnect
$a1 connect [[$block findBTerm s_axis_tlast] getNet]
file mkdir $::env(ECO_BAD_TO)
write_db $::env(ECO_BAD_TO)/detail_route.odb
puts "eco bad case: u_ready_gate.u_cell/A1 on s_axis_tlast"
