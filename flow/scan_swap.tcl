# Scan flop swap

# DFFHQN and DFFLQN have scan twins of the same drive with the same QN output.
# Each new SE joins scan_en, and each SI loops back to the flop's own QN, so
# the flop holds its value in shift until the chains are stitched after global
# placement. The loop adds no tie cell and pulls no flop across the block.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
utl::report "Scan swap: $swapped flops"
