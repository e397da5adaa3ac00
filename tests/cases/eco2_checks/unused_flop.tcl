# misses chain_cover: one more scan flop, not named as a spare, on no chain
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no master SDFHx1_ASAP7_75t_R"
}
odb::dbInst_create $block $master unused_scan_flop
