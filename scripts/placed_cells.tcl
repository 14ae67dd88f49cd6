# Placed cell listing

set database $::env(PLACED_ODB)
set listing $::env(PLACED_LISTING)
read_db $database
set block [ord::get_db_block]

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name]
}

proc is_register {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name]
}

# Strip bus indices so that pins of one bus read as one kind
proc bus_name {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

# Collect the pin kinds below a net, through buffers and inverters
set reached [dict create]
proc reach {net} {
  global reached
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[dict exists $reached $key]} {
    return [dict get $reached $key]
  }
  dict set reached $key {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend kinds "port:[bus_name [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds "block:[bus_name $pin]"
    } elseif {[is_register $master_name]} {
      # A pipeline stage of a partition's chain shifts from its own D, which SI shares
      set scan_in [$inst findITerm SI]
      if {$pin eq "D" && $scan_in ne "NULL" && [$scan_in getNet] eq $net} {
        set pin SI
      }
      lappend kinds $pin
    } elseif {[is_buffer $master_name]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        lappend kinds logic
      } else {
        lappend kinds {*}[reach [$output getNet]]
      }
    } else {
      lappend kinds logic
    }
  }
  set kinds [lsort -unique $kinds]
  dict set reached $key $kinds
  return $kinds
}

# List each instance with its master and, for a buffer or inverter, the pins its fanout reaches
# A reached pin reads SI, D, CLK and so on at a flop, block:PIN at a partition or SRAM,
# port:NAME at a port and logic anywhere else.
set handle [open $listing w]
puts $handle "# [file normalize $database]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set kind [expr {[$master isBlock] ? "block" : "core"}]
  set kinds {}
  if {[is_buffer $master_name]} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL"} {
      set kinds [reach [$output getNet]]
    }
  }
  puts $handle "[$inst getName]\t$master_name\t$kind\t[join $kinds ,]"
  incr count
}
close $handle
puts "placed cells: $count instances of [file tail $database] listed in $listing"
