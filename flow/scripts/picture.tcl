# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the supply grid, whose mesh would cover the cells and the band's wires
# Only this drawing session loses the straps; the DEF is not written back.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw the whole die, 1600 pixels wide
save_image -width 1600 $::env(PICTURE_OUT)
