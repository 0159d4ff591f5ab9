# Scan flop swap
# Every plain flop becomes its scan twin of the same drive and threshold
# voltage. SDFH has only QN, as DFFHQN does, so the logic is unchanged.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    continue
  }

  # A reset synchronizer must not be a scan cell, nor a chain end on its
  # first stage, so its flops stay plain and off the chains
  if {[regexp {_reset\\?[./](stage[12]|copy_q)} [$inst getName]]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # Rebuild the flop on the scan master under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    lappend nets $pin $net
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orientation
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops, $kept reset synchronizer flops kept"
if {$kept == 0} {
  error "no reset synchronizer flop found by name"
}

# Exceptions that named the plain flops lost them when the flops were
# rebuilt, so the constraints are read again.
read_sdc $::env(MLE_FLOW_SDC)
