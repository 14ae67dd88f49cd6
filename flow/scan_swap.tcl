# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing, so the scan flops would have no enable"
}

# Swap each DFFHQN for the SDFH of its drive and flavour
# The kit's SDFH has the pins of DFFHQN plus SI and SE, which swapMaster refuses, so each flop
# is rebuilt under its own name.
set swapped 0
foreach cell [get_cells -hier -filter "ref_name =~ DFFHQNx*"] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    error "$name: no scan twin for $master_name"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "$name: SDFHx${drive}_ASAP7_75t_$flavour is not in the kit"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops, SE on [$scan_enable getName]"

# Refuse any register left without a scan twin
set plain {}
foreach cell [all_registers -cells] {
  set master [sta::sta_to_db_inst $cell]
  set master_name [[$master getMaster] getName]
  if {[[$master getMaster] isBlock] || [string match ICG* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    lappend plain "[get_full_name $cell] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  puts "registers without a scan twin:"
  foreach item [lrange $plain 0 19] {
    puts "  $item"
  }
  error "[llength $plain] registers cannot join a scan chain"
}

save_stage 2_scan_swap
