# ----------------------------------------------------------------------
# scan.tcl: scan flop swap, chain stitching and scan-enable tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------

# Returns {twin inverted} for a plain flop master, or an empty list. The
# kit's scan flops have only QN, so a flop with Q needs an inverter.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}x${drive}_$suffix 0]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[A-Z]+)$} $master_name -> edge suffix]} {
    return [list SDF${edge}x4_$suffix 1]
  }
  return {}
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master_name]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_clock_gate {master_name} {
  return [regexp {^ICGx} $master_name]
}

proc vt_suffix {master_name} {
  regexp {(ASAP7_75t_[A-Z]+)$} $master_name -> suffix
  return $suffix
}

# Standard-cell area after the swap, in square microns
proc scan_mapped_cell_area {block} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      set area [expr {$area + [master_area $master]}]
      continue
    }
    lassign $twin twin_name inverted
    set area [expr {$area + [master_area [$db findMaster $twin_name]]}]
    if {$inverted} {
      set inverter [$db findMaster $::scan_inverter\_[vt_suffix $twin_name]]
      set area [expr {$area + [master_area $inverter]}]
    }
  }
  return $area
}

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------

proc swap_scan_flops {block} {
  set db [ord::get_db]
  set swapped 0
  set inverters 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name] || [is_scan_flop $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    lassign $twin twin_name inverted
    set name [$inst getName]
    set d_net   [[$inst findITerm D] getNet]
    set clk_net [[$inst findITerm CLK] getNet]
    set q_pin   [expr {$inverted ? "Q" : "QN"}]
    set q_net   [[$inst findITerm $q_pin] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm D] connect $d_net
    [$flop findITerm CLK] connect $clk_net
    if {$inverted && $q_net ne "NULL"} {
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $qn_net
      set inverter_master [$db findMaster $::scan_inverter\_[vt_suffix $twin_name]]
      set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inverter]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $q_net
      incr inverters
    } elseif {$q_net ne "NULL"} {
      [$flop findITerm QN] connect $q_net
    }
    incr swapped
  }
  if {[llength $refused] > 0} {
    foreach item [lrange $refused 0 19] {
      puts "scan: no scan twin for $item"
    }
    error "scan: [llength $refused] flops have no scan twin"
  }
  puts [format "scan: %d flops swapped to scan flops, %d of them with a Q inverter" $swapped $inverters]
  return $swapped
}

# ----------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows the clock pin back through gates and buffers to a port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc flop_domain {inst} {
  set port [clock_port [$inst findITerm CLK]]
  set edge [expr {[string match "SDFL*" [[$inst getMaster] getName]] ? "fall" : "rise"}]
  return "$port/$edge"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------

# Shares the chains between clock domains: each gets enough chains for the
# length limit, and the rest go where chains are longest.
proc share_chains {domain_sizes chain_count max_length} {
  set shares {}
  set used 0
  foreach {domain size} $domain_sizes {
    set count [expr {max(1, int(ceil(double($size) / $max_length)))}]
    dict set shares $domain $count
    incr used $count
  }
  if {$used > $chain_count} {
    error "scan: $used chains needed for a length of $max_length, only $chain_count ports"
  }
  while {$used < $chain_count} {
    set longest ""
    set longest_length -1
    foreach {domain size} $domain_sizes {
      set length [expr {double($size) / [dict get $shares $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr shares $longest
    incr used
  }
  return $shares
}

# Cuts a domain's flops into bands of equal count by height, and orders each
# band as a snake of strips that starts and ends at its west end, next to the
# scan ports.
proc order_chains {flops count strip_height} {
  set points {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -real -index 1 $points]
  set total [llength $points]
  set chains {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $points $first $last]
    set y_low  [lindex $members 0 1]
    set y_high [lindex $members end 1]
    set strips [expr {max(2, 2 * int(round(($y_high - $y_low) / (2.0 * $strip_height))))}]
    set pitch  [expr {max(1e-3, ($y_high - $y_low) / $strips)}]
    set rows {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      lappend rows {}
    }
    foreach point $members {
      set strip [expr {min($strips - 1, int(([lindex $point 1] - $y_low) / $pitch))}]
      lset rows $strip [concat [lindex $rows $strip] [list $point]]
    }
    set chain {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set order [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach point [lsort -real $order -index 0 [lindex $rows $strip]] {
        lappend chain [lindex $point 2]
      }
    }
    lappend chains $chain
  }
  return $chains
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc flop_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Takes the scan-out port off its tie and hangs it on the chain's last flop,
# through the port buffer where synthesis left one.
proc connect_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    set driver [net_driver $old_net]
    if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
      set cell [$driver getInst]
      set input [$cell findITerm A]
      if {[string match "BUF*" [[$cell getMaster] getName]] && $input ne "NULL"} {
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        remove_dangling_ties $block $tie_net
        return
      }
      $driver disconnect
      remove_dangling_ties $block $old_net
    }
    $bterm disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

proc remove_dangling_ties {block net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match "TIE*" [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains {block chains_file} {
  set domains {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    if {[spare_group_of [$inst getName]] ne ""} {
      if {![spare_on_own_ties $inst]} {
        error "scan: spare flop [$inst getName] has an input off its group's ties"
      }
      incr spares
      continue
    }
    dict lappend domains [flop_domain $inst] $inst
  }
  puts "scan: $spares spare flops on their group's ties left off the chains"
  set sizes {}
  dict for {domain flops} $domains {
    lassign [split $domain /] port edge
    if {$port ni $::scan_clocks} {
      set names [lmap inst [lrange $flops 0 4] {$inst getName}]
      error "scan: [llength $flops] flops are clocked from '$port', not from $::scan_clocks: [join $names {, }]"
    }
    lappend sizes $domain [llength $flops]
  }
  set shares [share_chains $sizes $::scan_chain_count $::max_chain_length]

  set chains {}
  dict for {domain flops} $domains {
    foreach chain [order_chains $flops [dict get $shares $domain] $::scan_strip_height] {
      set y_sum 0.0
      foreach inst $chain {
        set y_sum [expr {$y_sum + [lindex [inst_center $inst] 1]}]
      }
      lappend chains [list [expr {$y_sum / [llength $chain]}] $domain $chain]
    }
  }

  # Chains go to the ports in order of height, as the ports are placed
  set enable_net [port_net $block $::scan_enable_port]
  set record [open $chains_file w]
  set index 0
  foreach entry [lsort -real -index 0 $chains] {
    lassign $entry y_mean domain chain
    set previous [port_net $block "$::scan_in_port\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set previous [flop_output_net $block $inst]
    }
    connect_scan_out $block "$::scan_out_port\[$index\]" $previous
    puts $record [format "chain %2d %-12s %4d flops" $index $domain [llength $chain]]
    foreach inst $chain {
      puts $record "  [$inst getName]"
    }
    puts [format "scan: chain %2d on %-9s %4d flops, mean y %6.1f um" $index $domain [llength $chain] $y_mean]
    incr index
  }
  close $record
  connect_clock_gate_enables $block $enable_net
}

# ----------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------

# Synthesis ties the test enable of every clock gate that it infers, and
# such a gate would hold its registers still in shift. Each gate's SE pin
# goes onto scan_en, and ties that are left without a load are removed.
proc connect_clock_gate_enables {block enable_net} {
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set pin [$inst findITerm SE]
    set old_net [$pin getNet]
    if {$old_net ne "NULL" && [$old_net getId] == [$enable_net getId]} {
      continue
    }
    if {$old_net ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable_net
    remove_dangling_ties $block $old_net
    incr moved
  }
  puts [format "scan: %d clock gates, %d of them moved onto %s" $gates $moved [$enable_net getName]]
  return $moved
}

# Scan flops and scan-out ports that a chain net reaches, through buffers
# and inverters only. Repair can hang a scan input deep in the buffer tree
# of a functional net, so the search goes many levels down.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < $::chain_search_depth && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
          lappend found $bterm
        }
      }
    }
    set nets $next
  }
  return $found
}

# ----------------------------------------------------------------------
# Scan-enable tree
# ----------------------------------------------------------------------

proc split_by_location {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {int(ceil(double([llength $sorted]) / $limit))}]
  set cut [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $limit] \
                 [split_by_location [lrange $sorted $cut end] $limit]]
}

# Clusters the loads by location under buffers at their centres, level by
# level, until the port drives no more than the fanout limit. The levels
# above the leaves drive long wires, so they take a stronger buffer and a
# smaller fanout.
proc build_scan_enable_tree {block leaf_buffer leaf_fanout trunk_buffer trunk_fanout} {
  set root_net [port_net $block $::scan_enable_port]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set level 0
  set buffers 0
  set fanout $leaf_fanout
  while {[llength $loads] > $fanout} {
    set next {}
    set group 0
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]]
    foreach cluster [split_by_location $loads $fanout] {
      set name "scan_enable_l${level}_$group"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      [$buffer findITerm Y] connect $net
      set x_sum 0.0
      set y_sum 0.0
      foreach load $cluster {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set x [expr {$x_sum / [llength $cluster]}]
      set y [expr {$y_sum / [llength $cluster]}]
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root_net
      lappend next [list $x $y [$buffer findITerm A]]
      incr group
      incr buffers
    }
    set loads $next
    set fanout $trunk_fanout
    incr level
  }
  puts "scan: scan-enable tree of $buffers buffers in $level levels"
}

proc scan_enable_tree_nets {block} {
  set nets [list [port_net $block $::scan_enable_port]]
  foreach net [$block getNets] {
    if {[string match "scan_enable_l*" [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# ----------------------------------------------------------------------
# Chain order after the clock tree
# ----------------------------------------------------------------------

# Flops of a chain in shift order, traced from its scan-in port
proc chain_members {block index} {
  set net [port_net $block "$::scan_in_port\[$index\]"]
  set members {}
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "scan: chain $index forks or stops after [llength $members] flops"
    }
    if {[string match "*dbBTerm*" $next]} {
      break
    }
    lappend members $next
    set net [flop_output_net $block $next]
  }
  return $members
}

# Buffers and inverters left without a load once the chain nets moved,
# removed level by level
proc remove_unloaded_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# Links between flops of one leaf of the tree meet hold with no delay
# cell, while links between leaves carry their skew. Each chain keeps its
# flops and ports, and takes its leaves in the order in which the chain of
# the placement first met them, each leaf's flops in their old order.
# Where the design asks for it, each chain starts instead at its flop
# nearest its scan-in pin, with that flop's leaf first, so that the short
# budget of the scan inputs in functional mode is spent on no wire.
proc nearest_to_port {block members port_name} {
  set box [[$block findBTerm $port_name] getBBox]
  set nearest ""
  set nearest_distance 1e30
  foreach inst $members {
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - [um [$box xCenter]]) + abs($y - [um [$box yCenter]])}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

proc order_chains_by_leaf {block chains_file} {
  set record [open $chains_file w]
  set before 0
  set after 0
  set heads {}
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set members [chain_members $block $index]
    set rank {}
    set keyed {}
    set position 0
    if {$::scan_head_at_port} {
      lassign [nearest_to_port $block $members "$::scan_in_port\[$index\]"] head distance
      set members [concat [list $head] [lsearch -all -inline -not -exact $members $head]]
      lappend heads [format "  chain %2d starts %5.1f um from its scan-in pin" $index $distance]
    }
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $rank $leaf]} {
        dict set rank $leaf [dict size $rank]
      }
      lappend keyed [list [dict get $rank $leaf] $position $inst $leaf]
      incr position
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set previous_leaf ""
    foreach entry $keyed {
      if {[lindex $entry 3] ne $previous_leaf} {
        incr before
      }
      set previous_leaf [lindex $entry 3]
    }
    incr after [dict size $rank]

    set previous [port_net $block "$::scan_in_port\[$index\]"]
    foreach entry $ordered {
      set pin [[lindex $entry 2] findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [flop_output_net $block [lindex $entry 2]]
    }
    connect_scan_out $block "$::scan_out_port\[$index\]" $previous

    set domain [flop_domain [lindex $members 0]]
    puts $record [format "chain %2d %-12s %4d flops" $index $domain [llength $members]]
    foreach entry $ordered {
      puts $record "  [[lindex $entry 2] getName]"
    }
  }
  close $record
  if {[llength $heads]} {
    puts "scan: chains start at the flop nearest their scan-in pin\n[join $heads \n]"
  }
  set removed [remove_unloaded_buffers $block]
  puts "scan: chains ordered by clock leaf, $before leaf changes along the chains before and $after after,\
 $removed chain buffers removed"
  return [list $before $after]
}
