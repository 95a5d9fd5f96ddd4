# Swaps every clock tree buffer for the weakest buffer of the kit.
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { $inst swapMaster $weak }
}
