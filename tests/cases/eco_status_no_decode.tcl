# Routed layout without the clear decode of length_error

source [file join [file dirname [file normalize [info script]]] .. .. flow config.tcl]
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Cut the a32o of length_error's next state off its clear decode, so that
# the ECO cannot find the accepted write and the STATUS address
foreach inst [$block getInsts] {
  if {[string match {u_dsp_regs.length_error$*} [string map {\\ ""} [$inst getName]]]} {
    set flop $inst
  }
}
set gate ""
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set input [$gate findITerm B1]
$gate setDoNotTouch 0
$input disconnect
puts "no_decode: [$gate getName] ([[$gate getMaster] getName]) B1 disconnected"

write_db $::env(DAMAGED)
