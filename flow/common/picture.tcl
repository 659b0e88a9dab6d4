# Layout picture of a placed or routed level, from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the supply mesh and its pins, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# The detailed view draws cells that are smaller than a pixel, and the
# guides' regions would cover them.
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Regions} false} $::env(IMAGE_FILE)
