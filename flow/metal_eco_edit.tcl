# Netlist edit of release 2.2 (flow/metal_eco_change.csv) on the open database
# Sets changed_nets (release 2.1's nets whose pins change), new_nets and used_spares.

set channel [open $metal_eco_change]
set header {}
set edits {}
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    continue
  }
  if {[llength $fields] != [llength $header]} { error "metal ECO: line does not parse: $line" }
  set row {}
  foreach key $header value $fields { dict set row $key $value }
  lappend edits $row
}
close $channel
if {![llength $edits]} { error "metal ECO: $metal_eco_change holds no edit" }

set changed_nets {}
set new_nets {}
set used_spares {}
foreach edit $edits {
  set name [dict get $edit instance]
  set pin [dict get $edit pin]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal ECO: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal ECO: $name has no pin $pin" }
  set old [$iterm getNet]

  # A spare's input leaves its tie net and its output is open; another cell keeps its
  # master and place and changes one pin's net
  if {[string match spare_* $name]} {
    if {$name ni $used_spares} { lappend used_spares $name }
    if {$old ne "NULL" && ![string match spare_*_lo [$old getName]]} {
      error "metal ECO: $name/$pin is on [$old getName], not on its tie net"
    }
  } elseif {$old eq "NULL"} {
    error "metal ECO: $name/$pin is on no net"
  }
  if {$old ne "NULL" && [$old getName] ni $changed_nets} { lappend changed_nets [$old getName] }

  set net_name [dict get $edit net]
  set net [$block findNet $net_name]
  if {[string match frames_dropped* $net_name]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend new_nets $net_name
    }
  } elseif {$net eq "NULL"} {
    error "metal ECO: release 2.1 has no net $net_name"
  } elseif {$net_name ni $changed_nets} {
    lappend changed_nets $net_name
  }
  $iterm disconnect
  $iterm connect $net
}
puts "metal ECO: [llength $edits] pins, [llength $used_spares] spares used, [llength $new_nets] new nets,\
  [llength $changed_nets] nets of release 2.1 changed"

# Each new net has one driver and a load
foreach net_name $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { error "metal ECO: $net_name has $drivers drivers and $loads loads" }
}
