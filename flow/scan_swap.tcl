###############################################################################
# scan_swap.tcl  Replace plain flops by scan flops
###############################################################################

# scan_replace fails on this kit, so each DFFHQN is rebuilt in place as the
# SDFH of the same drive and flavour. The two reset synchronizers stay plain.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]
set plain_names {^(u_core_reset|u_ring_reset)[./]}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $plain_names $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for $master_name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan swap: $swapped flops replaced, $kept reset synchronizer flops kept"
