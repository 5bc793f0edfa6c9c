# Liberty at the slow corner, and the cells that no step may use

foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# The board-side driver of the constraints is an RVT buffer, read for its timing only.
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]

foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# The weak xp and x1p cells crowd the pins. Scan flops come only from the scan swap, clock gates
# only from the RTL, and flops without a scan twin not at all.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
