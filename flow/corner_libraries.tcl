# Liberty at the slow and the fast corner, for the stages from the clock tree on
# The macros have one (typical) view, read into both corners; the constraints derate it.

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  # The board-side driver of the constraints, read for its timing only
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# From the clock tree on, the clock gates of the RTL may be sized and copied, so ICG cells are
# no longer barred.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# The scan swap places SDFHx1 flops; repair may size them up, where the issue registers need
# the drive.
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}]

# Hold repair may use the delay cells, which the xp pattern bars, at a third of the buffers'
# count for the same delay.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
