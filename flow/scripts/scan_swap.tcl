# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net to join the scan flops to"
}

# Each DFFHQN becomes the SDFH of the same drive and flavour. SDFH has only
# QN, as DFFHQN does, so the functional logic is unchanged and each chain
# inverts at every stage. SI is left open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
    if {[[$inst getMaster] isCore] && [string match DFF* $name]} {
      lappend kept $name
    }
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    error "no SDFH$drive of flavour $flavour for [$inst getName]"
  }

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $kept] > 0} {
  error "flops without a scan twin: [lsort -unique $kept]"
}
puts "Scan swap: $swapped flops now scan flops on scan_en"

# Each swap replaces a flop by a new instance, and a timing exception that
# names flops, such as the top's two-cycle paths from settled, is dropped with
# the old instance when the stage writes its constraints. A level whose
# constraints name flops gives them as SCAN_SWAP_SDC, read again here.
if {[info exists ::env(SCAN_SWAP_SDC)] && $::env(SCAN_SWAP_SDC) ne ""} {
  read_sdc $::env(SCAN_SWAP_SDC)
  puts "Scan swap: constraints read again from $::env(SCAN_SWAP_SDC)"
}
