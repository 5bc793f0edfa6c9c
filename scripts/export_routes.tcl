# DEF and global-route guides of a layout database, for tools that cannot read it

foreach name {DATABASE LAYOUT_DEF GUIDES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "export_routes: $name is not set"
  }
}
read_db $::env(DATABASE)
if {![grt::have_routes_in_db]} {
  error "export_routes: $::env(DATABASE) holds no global routes"
}
write_def $::env(LAYOUT_DEF)
write_guides $::env(GUIDES)
