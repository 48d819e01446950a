# SCAN CELLS
set scan_lockup_master DLLx1_ASAP7_75t_$kit_primary_tag
set scan_buffer_master BUFx2_ASAP7_75t_$kit_primary_tag
set scan_or_master OR2x2_ASAP7_75t_$kit_primary_tag
set scan_bin 5.0                    ;# um, bucket of the nearest-flop search

# NETLIST HELPERS
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_plain {name} {
  return [string map {\\ ""} $name]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_place {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set unique $name
  for {set index 1} {[$block findNet $unique] ne "NULL"} {incr index} {
    set unique ${name}_$index
  }
  return [odb::dbNet_create $block $unique]
}

proc scan_new_inst {master name} {
  set block [ord::get_db_block]
  set unique $name
  for {set index 1} {[$block findInst $unique] ne "NULL"} {incr index} {
    set unique ${name}_$index
  }
  return [odb::dbInst_create $block [[ord::get_db] findMaster $master] $unique]
}

# A tie whose loads have gone is removed with its net, and so is any buffer that placement hung below it.
proc scan_drop_tie {net} {
  foreach load [scan_loads $net] {
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {[scan_drop_tie $output]} {
      odb::dbInst_destroy $inst
    }
  }
  set driver [scan_driver $net]
  if {[llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  if {$driver ne "" && [string match TIE* [scan_master_of $driver]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
  return 1
}

# Net that a port's own logic hangs on: the port net, or the output of its port buffer.
proc scan_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [string match BUF* [scan_master_of [lindex $loads 0]]]} {
    set buffered [[[lindex $loads 0] getInst] findITerm Y]
    return [$buffered getNet]
  }
  return $net
}

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. odb cannot swap masters whose pins differ, so each flop
# is made again under its own name.
proc scan_replace_flop {inst master scan_enable tie} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set placed [$inst isPlaced]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # The spares' tie nets are dont_touch, so the mark is lifted while the flop is remade.
  set held {}
  dict for {pin net} $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie
  foreach net $held {
    $net setDoNotTouch 1
  }
  if {$placed} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  return $flop
}

# Tie for the scan inputs until the chains are stitched
proc scan_input_tie {} {
  global kit_tie_low
  set block [ord::get_db_block]
  set net [$block findNet scan_tie_low]
  if {$net ne "NULL"} {
    return $net
  }
  set tie [scan_new_inst $kit_tie_low scan_tie]
  set net [scan_new_net scan_tie_low]
  [$tie findITerm L] connect $net
  return $net
}

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set tie [scan_input_tie]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      scan_replace_flop $inst SDFHx${drive}_ASAP7_75t_$vt $scan_enable $tie
      incr swapped
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
  }
  set regated [scan_connect_clock_gates]
  global_connect
  utl::info FLW 11 "Swapped $swapped flops for scan flops; $regated clock gates moved from a tie to the test enable."
}

# CLOCK GATES
# Yosys' gates come with SE tied low. They take the level's test enable (scan_en or test_mode), which the
# RTL's own gates already use, so that every gated branch clocks during shift.
proc scan_test_enable {} {
  global scan_or_master
  set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
  set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
  foreach iterm [scan_loads $scan_enable] {
    set inst [$iterm getInst]
    if {![string match OR2* [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq $test_mode} {
        return [[$inst getFirstOutput] getNet]
      }
    }
  }
  set gate [scan_new_inst $scan_or_master scan_test_enable]
  set net [scan_new_net test_enable]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $net
  return $net
}

proc scan_connect_clock_gates {} {
  set test_enable [scan_test_enable]
  set regated 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] has no SE connection"
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![string match TIELO* [scan_master_of $driver]]} {
      continue
    }
    $pin disconnect
    $pin connect $test_enable
    scan_drop_tie $net
    incr regated
  }
  return $regated
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through buffers and clock gates.
proc scan_clock_port {net} {
  global scan_clock_ports
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists scan_clock_ports($net)]} {
      set port $scan_clock_ports($net)
      break
    }
    lappend seen $net
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      set port undriven
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      set port "[$inst getName] ($master)"
      break
    }
  }
  foreach net $seen {
    set scan_clock_ports($net) $port
  }
  return $port
}

proc scan_clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set names [get_full_name $source] [get_name $clock]
    }
  }
  return $names
}

# CHAIN ORDER
# Flops of one chain are walked nearest first from the chain's scan input, one clock domain after another.
proc scan_walk {flops start} {
  global scan_bin scan_x scan_y
  set bin [ord::microns_to_dbu $scan_bin]
  array set bins {}
  set low_x 1e12
  set low_y 1e12
  set high_x -1e12
  set high_y -1e12
  foreach flop $flops {
    set column [expr {int(floor($scan_x($flop) / $bin))}]
    set row [expr {int(floor($scan_y($flop) / $bin))}]
    lappend bins($column,$row) $flop
    set low_x [expr {min($low_x, $column)}]
    set low_y [expr {min($low_y, $row)}]
    set high_x [expr {max($high_x, $column)}]
    set high_y [expr {max($high_y, $row)}]
  }

  lassign $start x y
  set order {}
  set left [llength $flops]
  while {$left > 0} {
    set column [expr {int(floor($x / $bin))}]
    set row [expr {int(floor($y / $bin))}]
    set reach [expr {max(abs($column - $low_x), abs($column - $high_x), abs($row - $low_y), abs($row - $high_y))}]
    set best ""
    set best_distance 1e18
    for {set ring 0} {$ring <= $reach} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
          if {![info exists bins($i,$j)]} {
            continue
          }
          foreach flop $bins($i,$j) {
            set distance [expr {abs($scan_x($flop) - $x) + abs($scan_y($flop) - $y)}]
            if {$distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_bin $i,$j
            }
          }
        }
      }
      if {$best ne "" && $best_distance <= $ring * $bin} {
        break
      }
    }
    set members $bins($best_bin)
    set bins($best_bin) [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    lappend order $best
    set x $scan_x($best)
    set y $scan_y($best)
    incr left -1
  }
  return $order
}

# Flops split into chains whose lengths differ by one at most. Each domain stays in one run of consecutive
# chains. Where a domain is cut, the flops farthest from the next domain go first, or, within the last
# domain, those lowest along the longer side of its spread.
proc scan_assign {chains domains} {
  global scan_x scan_y scan_domain
  set total 0
  foreach domain $domains {
    set pool($domain) $::scan_domain_flops($domain)
    incr total [llength $pool($domain)]
  }
  set count [llength $chains]
  set assigned {}
  set index 0
  foreach chain $chains {
    set room [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    incr index
    set members {}
    while {$room > 0} {
      set domain [lindex $domains 0]
      set flops $pool($domain)
      if {[llength $flops] <= $room} {
        lappend members {*}$flops
        incr room -[llength $flops]
        set domains [lrange $domains 1 end]
        continue
      }
      set keyed {}
      if {[llength $domains] > 1} {
        lassign [scan_centroid $pool([lindex $domains 1])] centre_x centre_y
        foreach flop $flops {
          lappend keyed [list $flop [expr {-abs($scan_x($flop) - $centre_x) - abs($scan_y($flop) - $centre_y)}]]
        }
      } else {
        set xs [lmap flop $flops {set scan_x($flop)}]
        set ys [lmap flop $flops {set scan_y($flop)}]
        set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        foreach flop $flops {
          lappend keyed [list $flop [expr {$along_x ? $scan_x($flop) : $scan_y($flop)}]]
        }
      }
      set keyed [lsort -real -index 1 $keyed]
      lappend members {*}[lmap item [lrange $keyed 0 $room-1] {lindex $item 0}]
      set pool($domain) [lmap item [lrange $keyed $room end] {lindex $item 0}]
      set room 0
    }
    dict set assigned $chain $members
  }
  return $assigned
}

proc scan_centroid {flops} {
  global scan_x scan_y
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + $scan_x($flop)}]
    set sum_y [expr {$sum_y + $scan_y($flop)}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# A chain starts at the flop nearest its scan input and ends at the flop nearest its scan output, so that the
# port paths stay short, and the walk in between takes the nearest flop first, one domain after another. The
# scan ports are timed against the level's main clock, so the last flop is taken from the main domain, and a
# chain that visits another domain comes back to the main one through a second lock-up latch.
proc scan_order {members domains start end} {
  global scan_domain
  set segments {}
  foreach flop $members {
    dict lappend segments $scan_domain($flop) $flop
  }
  set main [lindex $domains 0]
  set tail ""
  if {[llength $members] > 1 && [dict exists $segments $main]} {
    set keyed {}
    foreach flop [dict get $segments $main] {
      if {![scan_first_stage $flop]} {
        lappend keyed [list $flop [scan_length {} [scan_point $flop] $end]]
      }
    }
    set tail [lindex [lsort -real -index 1 $keyed] 0 0]
  }
  if {$tail ne ""} {
    dict set segments $main [lsearch -all -inline -not -exact [dict get $segments $main] $tail]
  }
  set path {}
  set point $start
  foreach domain $domains {
    if {[dict exists $segments $domain] && [llength [dict get $segments $domain]]} {
      lappend path {*}[scan_segment_end [scan_walk [dict get $segments $domain] $point]]
      set point [scan_point [lindex $path end]]
    }
  }
  return [expr {$tail eq "" ? $path : [concat $path [list $tail]]}]
}

# A domain's run must not end on a synchroniser's first stage, whose output would then cross to the next
# domain's flop or lock-up latch. The last flop of the run that is not a first stage moves to its end.
proc scan_segment_end {segment} {
  if {[llength $segment] < 2 || ![scan_first_stage [lindex $segment end]]} {
    return $segment
  }
  for {set index [expr {[llength $segment] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $segment $index]
    if {![scan_first_stage $flop]} {
      return [concat [lreplace $segment $index $index] [list $flop]]
    }
  }
  return $segment
}

proc scan_point {flop} {
  global scan_x scan_y
  return [list $scan_x($flop) $scan_y($flop)]
}

proc scan_length {path start end} {
  set length 0
  set point $start
  foreach next [concat [lmap flop $path {scan_point $flop}] [list $end]] {
    set length [expr {$length + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    set point $next
  }
  return $length
}

# A synchroniser's first stage must not end a chain, where its output would drive the long wire to scan_out.
proc scan_first_stage {flop} {
  return [regexp {_sync\.stage\[0\]_reg$} [scan_plain [$flop getName]]]
}

# CHAIN ENDS
# The RTL ties each scan_out low, through a buffer that synthesis put in front of the port. The tie goes, and
# the buffer takes the chain's last output and moves to the pin, since placement left it wherever its tie was.
proc scan_connect_out {port net} {
  global scan_buffer_master
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [scan_driver $port_net]
  if {$driver ne "" && [string match BUF* [scan_master_of $driver]]} {
    set input [[$driver getInst] getFirstInput]
    set tie_net [$input getNet]
    set source [scan_driver $tie_net]
    if {$source eq "" || ![string match TIELO* [scan_master_of $source]]} {
      error "$port is not tied low behind its buffer"
    }
    $input disconnect
    $input connect $net
    scan_drop_tie $tie_net
    scan_place [$driver getInst] [scan_pin_centre $bterm]
    return [$driver getInst]
  }
  if {$driver eq "" || ![string match TIELO* [scan_master_of $driver]]} {
    error "$port is not tied low"
  }
  $driver disconnect
  scan_drop_tie [$driver getNet]
  set buffer [scan_new_inst $scan_buffer_master [string map {[ _ ] ""} $port]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  scan_place $buffer [scan_pin_centre $bterm]
  return $buffer
}

# A scan input without a port buffer gets one beside its pin, as buffer_ports gives every other input.
proc scan_connect_in {port} {
  global scan_buffer_master
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [scan_port_net $port]
  if {$net ne [$bterm getNet]} {
    return $net
  }
  set buffer [scan_new_inst $scan_buffer_master [string map {[ _ ] ""} $port]_buffer]
  set buffered [scan_new_net [string map {[ _ ] ""} $port]_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  scan_place $buffer [scan_pin_centre $bterm]
  return $buffered
}

# FIXED FLOPS
# A flop that the floorplan fixed is wider as a scan flop and can overlap a fixed neighbour. Such a flop is
# freed once global placement is done, so that detailed placement moves it to the nearest free sites.
proc scan_free_overlaps {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed $inst
    }
  }
  set freed 0
  foreach inst $fixed {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $fixed {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  return $freed
}

# Partition pin that a top scan input reaches through its port and repeater buffers
proc scan_block_pin {net} {
  foreach iterm [scan_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set pin [scan_block_pin [[$inst getFirstOutput] getNet]]
      if {$pin ne ""} {
        return $pin
      }
    }
  }
  return ""
}

# STITCHING
proc scan_stitch_chains {} {
  global reports level scan_lockup_master scan_x scan_y scan_domain scan_domain_flops scan_clock_ports
  set block [ord::get_db_block]
  array unset scan_clock_ports
  array unset scan_domain_flops
  array unset scan_x
  array unset scan_y
  array unset scan_domain
  set clock_names [scan_clock_names]
  set freed [scan_free_overlaps]

  # Flops and their domains
  # The reset synchronisers' DFFASRHQNx1 has no scan twin, so those flops stay off the chains.
  set asynchronous {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
      lappend asynchronous $inst
      continue
    }
    if {![string match SDFH* $master]} {
      continue
    }
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $clock_names $port]} {
      error "[$inst getName] is clocked from $port, which carries no clock"
    }
    set domain [dict get $clock_names $port]
    lassign [scan_centre $inst] scan_x($inst) scan_y($inst)
    set scan_domain($inst) $domain
    lappend scan_domain_flops($domain) $inst
  }
  set domains [lsort -command scan_larger_domain [array names scan_domain_flops]]

  # Own chains and chains through partitions
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      lappend inputs $chain
    }
  }
  set own {}
  set through {}
  foreach chain [lsort -integer $inputs] {
    set partition [scan_block_pin [[$block findBTerm scan_in\[$chain\]] getNet]]
    if {$partition eq ""} {
      lappend own $chain
    } else {
      dict set through $chain $partition
    }
  }
  if {[llength $own] == 0 && [array size scan_x] > 0} {
    error "no scan input is free for the level's own flops"
  }

  # The chains are filled in the order of their scan inputs along the longer side of the flops' spread.
  set xs [lmap flop [array names scan_x] {set scan_x($flop)}]
  set ys [lmap flop [array names scan_y] {set scan_y($flop)}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach chain $own {
    set start($chain) [scan_pin_centre [$block findBTerm scan_in\[$chain\]]]
    lappend keyed [list $chain [lindex $start($chain) $along]]
  }
  set order [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]
  set assigned [scan_assign $order $domains]

  # Walk, stitch and end each chain
  set lines {}
  set latch_lines {}
  foreach chain $own {
    set end [scan_pin_centre [$block findBTerm scan_out\[$chain\]]]
    set path [scan_order [dict get $assigned $chain] $domains $start($chain) $end]

    set net [scan_connect_in scan_in\[$chain\]]
    set previous ""
    set latches {}
    foreach flop $path {
      if {$previous ne "" && $scan_domain($previous) ne $scan_domain($flop)} {
        set latch [scan_new_inst $scan_lockup_master scan_lockup_$chain]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [scan_new_net [$latch getName]_q]
        [$latch findITerm Q] connect $net
        scan_place $latch [scan_point $previous]
        lappend latches "[$latch getName] ($scan_domain($previous) to $scan_domain($flop))"
      }
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [scan_new_net scan_chain_${chain}_[llength $latches]_[scan_plain [$flop getName]]]
        $output connect $net
      }
      set previous $flop
    }
    scan_connect_out scan_out\[$chain\] $net

    set counts {}
    foreach flop $path {
      dict incr counts $scan_domain($flop)
    }
    lappend lines [format "%-5s %-12s %-13s %6d %s %s %s %s %.1f" $chain scan_in\[$chain\] scan_out\[$chain\] \
      [llength $path] [scan_plain [[lindex $path 0] getName]] [scan_plain [[lindex $path end] getName]] \
      [join [lmap {domain number} $counts {string cat $domain:$number}] ,] \
      [expr {[llength $latches] ? [join [lmap latch $latches {lindex $latch 0}] ,] : "-"}] \
      [ord::dbu_to_microns [expr {round([scan_length $path $start($chain) $end])}]]]
    foreach latch $latches {
      lappend latch_lines "  $latch"
    }
  }

  set tie [$block findNet scan_tie_low]
  if {$tie ne "NULL" && ![scan_drop_tie $tie]} {
    error "[llength [scan_loads $tie]] scan inputs are still tied"
  }
  global_connect
  scan_write_report $lines $through $latch_lines $asynchronous
  utl::info FLW 12 "Stitched [llength $own] chains of [array size scan_x] flops; report in $reports/scan_chains.txt."
  if {$freed > 0} {
    utl::info FLW 13 "Freed $freed fixed scan flops that overlapped a fixed neighbour."
  }
}

proc scan_larger_domain {a b} {
  global scan_domain_flops
  return [expr {[llength $scan_domain_flops($b)] - [llength $scan_domain_flops($a)]}]
}

# REPORT
proc scan_write_report {lines through latch_lines asynchronous} {
  global reports level
  set file [open $reports/scan_chains.txt w]
  puts $file "Scan chains of $level, stitched after global placement\n"
  puts $file "chain scan_in      scan_out      length first_flop last_flop domains lockup_latches wire_um"
  foreach line $lines {
    puts $file $line
  }
  dict for {chain partition} $through {
    puts $file [format "%-5s %-12s %-13s through %s" $chain scan_in\[$chain\] scan_out\[$chain\] $partition]
  }
  if {[llength $latch_lines]} {
    puts $file "\nLock-up latches, each clocked by the domain that it leaves"
    puts $file [join $latch_lines "\n"]
  }
  puts $file "\nLeft off the chains: [llength $asynchronous] flops with an asynchronous reset, which no scan flop has"
  foreach line [lsort [lmap inst $asynchronous {string cat [scan_plain [$inst getName]] " ([[$inst getMaster] getName])"}]] {
    puts $file "  $line"
  }
  close $file
}

# ENABLE TREES
# repair_design leaves nets under case analysis alone, and the functional constraints hold scan_en and
# test_mode constant, so their nets and the test enable are repaired here with the case lifted. This is the
# stage's last timing step, so the case is not set again.
proc scan_buffer_enables {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet] [[$block findBTerm test_mode] getNet] [scan_test_enable]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  foreach net $nets {
    rsz::repair_net_cmd [get_nets [$net getName]] 0 0 0
  }
}
