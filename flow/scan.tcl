# NETLIST TRACING
# Steps back from an input pin through buffers, inverters and clock gates to the pin or port that
# drives it, and returns that driver (an output iterm or an input bterm), or NULL.
proc scan_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set through NULL
    foreach pin $inputs {
      if {[[$pin getMTerm] getName] eq "CLK"} {
        set through $pin
      }
    }
    if {$through eq "NULL" && [llength $inputs] == 1} {
      set through [lindex $inputs 0]
    }
    if {$through eq "NULL" || ([[[$driver getInst] getMaster] isSequential] && ![scan_is_clock_gate [$driver getInst]])} {
      return $driver
    }
    set net [$through getNet]
  }
  return NULL
}

# An integrated clock gate is sequential too, for its latch, but passes the clock and takes no scan.
proc scan_is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc scan_is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![scan_is_clock_gate $inst]}
}

# Clock port of a flop, through the clock tree and gates.
proc scan_clock_of {inst} {
  set driver [scan_driver [$inst findITerm CLK]]
  if {$driver eq "NULL" || [$driver getTypeName] ne "dbBTerm"} {
    return ""
  }
  return [$driver getName]
}

# Flops of the reset synchronizers: the first stage loads a reset pin and the second loads the first.
proc scan_reset_synchronizers {} {
  set first {}
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_is_flop $inst]} continue
    set driver [scan_driver [$inst findITerm D]]
    if {$driver ne "NULL" && [$driver getTypeName] eq "dbBTerm" && [$driver getName] in $::env(RESET_PORTS)} {
      lappend first [$inst getName]
      lappend flops $inst
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_is_flop $inst]} continue
    set driver [scan_driver [$inst findITerm D]]
    if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [[$driver getInst] getName] in $first} {
      lappend flops $inst
    }
  }
  return $flops
}

# SCAN SWAP
# Every flop but those of the reset synchronizers becomes the scan twin of its size and threshold.
# The twin keeps the name, so equivalence checking still pairs the registers.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set excluded [scan_reset_synchronizers]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $excluded $inst] >= 0} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.*)$} $name -> edge suffix]} continue
    set twin [$db findMaster SDF${edge}$suffix]
    if {$twin eq "NULL"} {
      error "$name has no scan twin"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "SCAN swapped $swapped flops, left [llength $excluded] reset synchronizer flops"
}

# HILBERT ORDER
proc scan_hilbert {order x y} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# SCAN STITCHING
# The scan flops of each clock domain are ordered along a Hilbert curve over the core and cut into that
# domain's number of chains, so chains are short and differ by one flop at most. A chain never ends on
# the first stage of a data synchronizer, whose output would then reach a port.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set order 10
  set cells [expr {1 << $order}]
  set span [expr {max([$core dx], [$core dy]) / double($cells) + 1}]

  set domains {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst] || [$inst findITerm SI] eq "NULL"} continue
    set clock [scan_clock_of $inst]
    lassign [$inst getLocation] x y
    set key [scan_hilbert $order [expr {int(($x - [$core xMin]) / $span)}] [expr {int(($y - [$core yMin]) / $span)}]]
    dict lappend domains $clock [list $key [$inst getName] $inst [scan_branch $inst]]
    set driver [scan_driver [$inst findITerm D]]
    if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [scan_is_flop [$driver getInst]]
        && [scan_clock_of [$driver getInst]] ne $clock} {
      lappend first_stages $inst
    }
  }

  set chain 0
  set report {}
  foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
    if {![dict exists $domains $clock]} {
      error "no scan flops on $clock"
    }
    set flops [lmap entry [scan_branch_order [dict get $domains $clock]] { lindex $entry 2 }]
    dict unset domains $clock
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
      set members [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set last [expr {[llength $members] - 1}]
      for {set i $last} {$i > 0 && [lsearch -exact $first_stages [lindex $members $i]] >= 0} {incr i -1} {}
      if {$i != $last} {
        set members [concat [lrange $members 0 [expr {$i - 1}]] [lrange $members [expr {$i + 1}] end] [list [lindex $members $i]]]
      }
      scan_connect_chain $chain $members
      lappend report "$chain $clock [llength $members]"
      incr chain
    }
  }
  if {[dict size $domains]} {
    error "scan flops on clocks without chains: [dict keys $domains]"
  }
  set ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
  if {$chain != $ports} {
    error "$chain chains stitched for $ports scan inputs"
  }
  foreach line $report {
    puts "SCAN chain $line"
  }
}

# CLOCK BRANCHES
# The clock gate that drives a flop, or an empty name for the free clock. Neighbours in a chain from
# different branches meet the skew between the branches on a path of no logic, so each branch is
# stitched as one run along the curve, and the runs follow each other in the order of their median
# position on it.
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [scan_is_clock_gate [$pin getInst]]} {
      return [[$pin getInst] getName]
    }
  }
  return ""
}

proc scan_branch_order {entries} {
  set branches {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $entries]] {
    dict lappend branches [lindex $entry 3] $entry
  }
  set ranked {}
  dict for {branch members} $branches {
    lappend ranked [list [lindex $members [expr {[llength $members] / 2}] 0] $branch]
  }
  set ordered {}
  foreach rank [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    lappend ordered {*}[dict get $branches [lindex $rank 1]]
  }
  return $ordered
}

proc scan_connect_chain {chain members} {
  set block [ord::get_db_block]
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $head connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The output port takes a buffer of its own, so its load stays off the functional net. The tie that
  # held the port low goes.
  set port_net [$tail getNet]
  foreach pin [$port_net getITerms] {
    set driver [$pin getInst]
    $pin disconnect
    scan_remove_dead $driver
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set last [lindex $members end]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Removes a cell that drives nothing, and the cells before it that then drive nothing too.
proc scan_remove_dead {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
      return
    }
  }
  set feeders {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
    if {[$pin isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend feeders [$other getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach feeder $feeders {
    scan_remove_dead $feeder
  }
}
