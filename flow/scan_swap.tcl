# Scan swap, DFFHQN to the SDFH of the same drive and Vt

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source flow/libraries.tcl
read_sdc $func_sdc
run_hook scan_swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]

  # The reset synchronizers stay plain flops and out of the chains, because in test modes the
  # reset pins bypass them.
  if {[string match u_*reset*sync.u_first $name] || [string match u_*reset*sync.u_second $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Swapped $swapped flops for scan flops; kept [llength $kept] reset synchronizer flops: [lsort $kept]"
if {[llength $kept] != 8} {
  error "expected the 8 flops of the four reset synchronizers, found [llength $kept]"
}

global_connect
write_db $::env(RESULTS_DIR)/2_scan_swap.odb
write_def $::env(RESULTS_DIR)/2_scan_swap.def
