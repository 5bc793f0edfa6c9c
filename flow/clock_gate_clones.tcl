# Clock gate copies by placement
# A clock gate of the RTL drives 84 to 128 registers spread over up to 130 x 280 um, which puts
# three or four buffer levels behind the gate. Each gate's registers are cut into compact
# groups, and each group gets its own copy of the gate at its centre, on the same clock, enable
# and test enable, sized to drive its group directly. The copies compute the same gated clock, so the registers' function is as
# synthesized. Needs flow/clock_distribution.tcl.

proc clone_clock_gates {block limit span master} {
  set gates [lsort [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]]
  set clones 0
  foreach name $gates {
    set gate [$block findInst $name]
    $gate swapMaster $master
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set groups [split_loads $loads $limit [ord::microns_to_dbu $span]]
    place_cell_at $gate {*}[load_centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$gate getMaster] ${name}_copy$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_copy${index}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      place_cell_at $clone {*}[load_centre $group]
      incr clones
    }
  }
  puts "clock gates: [llength $gates] gates, $clones copies, at most $limit registers within $span um each"
}
