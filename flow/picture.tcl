# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Drop the supply wiring from this session's copy
# At this scale the rails and straps hide the placement. Nothing is saved.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Draw the cells even though each is under a pixel
save_image -resolution 4 -display_option {{Misc/Detailed view} true} $::env(IMAGE)
