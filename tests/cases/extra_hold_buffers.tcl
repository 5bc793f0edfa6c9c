# Placed database plus 20,000 SLVT buffers named like hold-repair buffers

set_thread_count 4
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
if {$master eq "NULL"} {
  error "no master BUFx4f_ASAP7_75t_SL in $::env(DATABASE)"
}

for {set i 0} {$i < 20000} {incr i} {
  set name hold[expr {900000 + $i}]
  if {[odb::dbInst_create $block $master $name] eq "NULL"} {
    error "cannot add $name"
  }
}

write_db $::env(OUTPUT)
