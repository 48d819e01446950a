# Static drop of one of the top's supply grids (NET, VDD by default) with the solver that sign-off uses, fed at the
# top's M9 pins, in one of three cases (MODE):
#   point   each partition draws its power at the single terminal node that the solver gives an instance
#   spread  each partition draws its power evenly over the net's M6-M7 via arrays that join the top's grid to
#           its supply pins, through proxy cells tied to each array by a stub of near-zero resistance
#   own     the top's own cells at the workload's power, each instance drawing the power that the top's sign-off
#           run gives it (INST_POWERS, a file of instance names and watts), the partitions drawing nothing
# DB is the top's database, POWERS a list of partition instances and watts, OUT a folder for the node and segment
# files.
set level hhm_top
source flow/lib/kit.tcl
source flow/hhm_top/setup.tcl
read_db $::env(DB)
# No Liberty is read: the solver adds the timer's own power of every cell that has a Liberty view to the powers
# given here, so with a library loaded each of its cells would draw twice (as sign-off's analysis, which reads none).
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mode $::env(MODE)
set out $::env(OUT)
set net_name [expr {[info exists ::env(NET)] ? $::env(NET) : "VDD"}]
if {$net_name ni {VDD VSS}} {
  error "NET is $net_name, not VDD or VSS"
}
file mkdir $out

# RESISTANCES
# The kit's, as sign-off takes them. In the spread case only the proxies' stubs carry current below M6, and they
# stand for the partitions' own pins, so M1 to V5 get almost none.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
  M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
foreach {layer value} $ohms {
  if {$mode eq "spread" && $layer in {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5}} {
    set value 1e-6
  }
  [$tech findLayer $layer] setResistance $value
}
# The slow corner's supply, at which the requirements set the IR target.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set net [$block findNet $net_name]

# PARTITIONS
# A hardened partition left out of POWERS would draw nothing in every case, so each one must be listed.
set powered [dict keys $::env(POWERS)]
foreach name $powered {
  if {[$block findInst $name] eq "NULL"} {
    error "$name: no such instance in $::env(DB)"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $powered} {
    error "[$inst getName]: hardened partition with no power in POWERS"
  }
}

# M6-M7 ARRAYS OVER EACH PARTITION
set arrays [dict create]
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} {
      continue
    }
    set via [$wire getBlockVia]
    set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$wire getTechVia] getBottomLayer]}]
    if {[$bottom getName] ne "M6"} {
      continue
    }
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
    foreach {name watts} $::env(POWERS) {
      set box [[$block findInst $name] getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict lappend arrays $name [list $x $y]
      }
    }
  }
}

# LOADS
# The top's own cells draw nothing in the spread and point cases and their sign-off power in the own case. In the
# own case every instance other than a partition must have a power, as in sign-off's own analysis, which takes the
# names without their escapes.
if {$mode ni {point spread own}} {
  error "MODE is $mode, not point, spread or own"
}
if {$mode eq "own"} {
  set file [open $::env(INST_POWERS)]
  set inst_watts [dict create]
  while {[gets $file line] >= 0} {
    lassign $line name watts
    dict set inst_watts $name $watts
  }
  close $file
  set missing {}
  set total 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $inst_watts $name]} {
      lappend missing $name
      continue
    }
    set watts [dict get $inst_watts $name]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] instances have no power in $::env(INST_POWERS), first [lindex $missing 0]"
  }
  puts [format "own cells: %d instances, %.4f mW at the workload" [dict size $inst_watts] [expr {1000 * $total}]]
}
set proxy_master [$db findMaster DECAPx1_ASAP7_75t_R]
set stack [lmap name {VIA12 VIA23 VIA34 VIA45 VIA56} {$tech findVia $name}]
set m1 [$tech findLayer M1]
set stub [odb::dbSWire_create $net ROUTED]
set count 0
foreach {name watts} $::env(POWERS) {
  if {![dict exists $arrays $name]} {
    error "$name: no M6-M7 arrays of $net_name"
  }
  set sites [dict get $arrays $name]
  puts "$name: [llength $sites] M6-M7 arrays of $net_name"
  if {$mode ne "spread"} {
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] [expr {$mode eq "point" ? $watts : 0.0}]
    continue
  }
  foreach site $sites {
    lassign $site x y
    set proxy [odb::dbInst_create $block $proxy_master "ir_proxy_[incr count]"]
    [$proxy findITerm VDD] connect $vdd
    [$proxy findITerm VSS] connect $vss
    # The proxy's rail of the net must lie on the stub: VDD runs along the cell's top edge, VSS along its bottom.
    set bottom_y [expr {$net_name eq "VDD" ? $y - [$proxy_master getHeight] : $y}]
    $proxy setLocation [expr {$x - [$proxy_master getWidth] / 2}] $bottom_y
    $proxy setPlacementStatus FIRM
    odb::dbSBox_create $stub $m1 [expr {$x - [$proxy_master getWidth] / 2}] [expr {$y - 9}] \
      [expr {$x + [$proxy_master getWidth] / 2}] [expr {$y + 9}] STRIPE
    foreach via $stack {
      odb::dbSBox_create $stub $via $x $y STRIPE
    }
    psm::set_inst_power $proxy [sta::cmd_scene] [expr {$watts / [llength $sites]}]
  }
}

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em \
  -em_outfile $out/$net_name.current.csv
