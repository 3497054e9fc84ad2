# Hand-off views

# Load one corner alone, so that a view takes no delay from another
proc load_view_timing {corner sdc spef} {
  start_stage [list $corner]
  read_tree_constraints $sdc
  read_spef $spef
}
