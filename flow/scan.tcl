# Scan insertion

proc scan_twin {inst} {
  global scan_excluded
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> prefix base]} {
    return ""
  }
  if {[regexp $scan_excluded [$inst getName]]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${prefix}s$base]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc is_scan_flop {inst} {
  global scan_excluded
  return [expr {[regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]] &&
                ![regexp $scan_excluded [$inst getName]]}]
}

# Walk back from a register's clock pin to the clock controller that drives it.
# The ring clock mux is followed on its test-mode input, so the ring registers
# join the core clock's chains.
proc clock_domain {inst} {
  global scan_domains
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    foreach {domain prefix} $scan_domains {
      if {[regexp "^$prefix\[./\]" [$source getName]]} {
        return $domain
      }
    }
    set next ""
    foreach pin {A1 CLK A} {
      if {[$source findITerm $pin] ne "NULL"} {
        set next [$source findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_enable_net {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_enable_port] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [scan_enable_net]
  array set swapped {}
  set skipped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} {
      continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      incr skipped
      puts "scan: [$inst getName] has no functional clock, left out"
      continue
    }

    # Rebuild the register on the scan master with the same name and nets
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped($domain)
  }
  foreach domain [lsort [array names swapped]] {
    puts "scan: $swapped($domain) $domain registers swapped"
  }
  puts "scan: $skipped registers without a domain"
}

# Order one group of registers up its west half and down its east half, in
# bands, so that the chain starts and ends at the south edge.
proc chain_order {registers} {
  set band 40.0
  set by_x [lsort -real -index 1 $registers]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      lappend keyed [list $inst $row [expr {$row % 2 == 0 ? $x : -$x}]]
    }
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    if {$direction eq "down"} {
      set keyed [lreverse $keyed]
    }
    foreach entry $keyed {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

proc connect_output {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc stitch_scan_chains {} {
  global scan_chain_count scan_end_excluded
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Group the scan registers by clock domain
  array set members {}
  set total 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [clock_domain $inst]
    lassign [$inst getLocation] x y
    lappend members($domain) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr total
  }

  # Share the chains out by register count
  set domains [lsort [array names members]]
  array set chains {}
  set given 0
  foreach domain $domains {
    set chains($domain) [expr {max(1, round($scan_chain_count * [llength $members($domain)] / double($total)))}]
    incr given $chains($domain)
  }
  set largest [lindex $domains 0]
  foreach domain $domains {
    if {[llength $members($domain)] > [llength $members($largest)]} {
      set largest $domain
    }
  }
  incr chains($largest) [expr {$scan_chain_count - $given}]

  # Cut each domain into vertical slabs of equal count, one chain each
  set built {}
  foreach domain $domains {
    set by_x [lsort -real -index 1 $members($domain)]
    set count [llength $by_x]
    for {set chain 0} {$chain < $chains($domain)} {incr chain} {
      set first [expr {$chain * $count / $chains($domain)}]
      set last [expr {($chain + 1) * $count / $chains($domain) - 1}]
      set order [chain_order [lrange $by_x $first $last]]

      # Keep a synchronizer's first stage off the chain's end
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [regexp $scan_end_excluded [[lindex $order $end] getName]]} {
        incr end -1
      }
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
      lappend built [list $domain $order]
    }
  }

  # Give chains to port pairs from west to east by their first register
  set heads {}
  foreach chain $built {
    lassign [[lindex [lindex $chain 1] 0] getLocation] x y
    lappend heads [list $chain $x]
  }
  set inputs {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set box [$bterm getBBox]
    lappend inputs [list $index [$box xMin]]
  }
  set inputs [lsort -integer -index 1 $inputs]
  foreach entry [lsort -integer -index 1 $heads] input $inputs {
    lassign [lindex $entry 0] domain order
    set index [lindex $input 0]

    # Feed the head from scan_in
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach register $order {
      set data [$register findITerm SCD]
      $data disconnect
      $data connect $net
      set net [connect_output $register Q "[$register getName]_scan"]
    }

    # Move scan_out off its tie and onto the tail
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
          set tie [$iterm getInst]
          $iterm disconnect
          if {[regexp {conb} [[$tie getMaster] getName]]} {
            set in_use 0
            foreach other [$tie getITerms] {
              if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
                set in_use 1
              }
            }
            if {!$in_use} {
              odb::dbInst_destroy $tie
            }
          }
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect $net
    puts [format "scan: chain %d in %s, %d registers, ends on %s" $index $domain [llength $order] \
      [[lindex $order end] getName]]
  }
}

# Drive scan_en through one buffer for each bin of its loads
proc build_scan_enable_tree {} {
  global scan_enable_bin scan_enable_leaf_buffer
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set scan_enable [scan_enable_net]
  set master [[ord::get_db] findMaster $scan_enable_leaf_buffer]
  array set bins {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isSpecial]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set key [expr {int($x / ($scan_enable_bin * $dbu))}],[expr {int($y / ($scan_enable_bin * $dbu))}]
    lappend bins($key) [list $iterm $x $y]
  }
  set count 0
  foreach key [lsort [array names bins]] {
    set loads $bins($key)
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set name "scan_enable_buffer_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_enable_leaf_$count"]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "scan: scan_en drives $count leaf buffers"
}
