# Timing scenes

# Read both corners' cell libraries and SRAM views
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_FAST)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(SRAM_LIB_FAST)

# Read the sign-off modes and give each a slow and a fast scene
# From the clock tree on, the layout is timed as sign-off times it: func
# and shift, each at ss 100 C 1.60 V and ff -40 C 1.95 V, so that setup and
# hold repair see exactly the paths that sign-off checks.
proc read_modes {} {
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC)
  }
  unset ::env(SIGNOFF_MODE)

  # Add a mode for the limits of the test nets
  # Both sign-off modes hold test_mode and scan_en constant, and the timer
  # then gives their nets ideal edges, so their slew and load limits go
  # unseen and repair shrinks their drivers. The flow mode leaves both
  # ports free; its paths from them are left untimed here, since neither
  # sign-off mode has them.
  read_sdc -mode flow $::env(SDC)
  set_mode flow
  set_false_path -from [get_ports {test_mode scan_en}]
  set_mode func

  if {[info exists ::scenes]} {
    return
  }
  set ::scenes {}
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [list $::env(LIB_SLOW) $::env(SRAM_LIB)]
    define_scene ${mode}_fast -mode $mode -liberty [list $::env(LIB_FAST) $::env(SRAM_LIB_FAST)]
    lappend ::scenes ${mode}_slow ${mode}_fast
  }
  define_scene flow_slow -mode flow -liberty [list $::env(LIB_SLOW) $::env(SRAM_LIB)]
}
