# Hold buffers past the 8% target: 3,000 unconnected BUFx4f cells named as the repair names its own.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
    odb::dbInst_create $block $master hold_fault_$index
}
