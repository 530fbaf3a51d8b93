# Lifts one macro by 24 nm, half an M4 pitch, so its pins miss the tracks
read_db $::env(STAGE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] + 24}]
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(STAGE_OUT)
