# Block abstract

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
read_db $::env(STAGE_INPUT)

# Free the keep-out on met1 to met4, so that the process monitor can route there
set block [ord::get_db_block]
set freed 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {met1 met2 met3 met4}} {
    odb::dbObstruction_destroy $obstruction
    incr freed
  }
}
puts "views: $freed keep-out obstructions left out of the abstract"

write_abstract_lef $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
