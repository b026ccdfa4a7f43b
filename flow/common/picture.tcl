source $::env(FLOW_DIR)/common/kit.tcl

read_kit_lefs
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply grid and its pins would hide the cells, and this copy is never written back
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# 0.25 um a pixel, the coarsest at which the renderer still draws cells
save_image -resolution 0.25 $::env(PICTURE)
