# Layout snapshots

# Keep the design, its wiring and parasitics under a name
proc save_layout {name} {
  save_snapshot -replace $name
}

# Take the design back to what was kept under a name
proc restore_layout {name} {
  restore_snapshot $name
}
