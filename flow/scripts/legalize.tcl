# Legalize some cells with every other placed cell held where it stands
proc legalize_only { movable } {
  set keep [dict create]
  foreach inst $movable {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
