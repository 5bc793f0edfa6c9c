# laypnr: the database takes on the patched netlist; cells that still serve stay
set changed_nets [update_netlist $::eco_netlist]
puts "functional ECO: the new netlist changes the pins of $changed_nets nets"
