set block [ord::get_db_block]
set db [ord::get_db]

# The first stage of a reset synchronizer samples the asynchronous reset, and
# only a buffer or an inverter may stand between its D pin and the port.
proc reset_port_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_core_n rst_reg_n}} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# FLOP SWAP
# OpenROAD's scan_replace fails on ASAP7 and swapMaster refuses the extra
# pins, so each DFFHQNx* is rebuilt as the SDFHx* of the same drive. SI and SE
# stay open until the chains are stitched after global placement.
set sync_first_stages {}
set swap_count 0
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG|TAPCELL)} $master_name] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    lappend unswappable "[$inst getName] ($master_name)"
    continue
  }

  set d_net [[$inst findITerm D] getNet]
  set port [reset_port_of $d_net]
  if {$port ne ""} {
    lappend sync_first_stages [list [$inst getName] $port]
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend unswappable "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swap_count
}

if {[llength $unswappable] > 0} {
  puts [join $unswappable \n]
  error "[llength $unswappable] sequential cells have no scan twin"
}
foreach port {rst_core_n rst_reg_n} {
  if {[lsearch -index 1 $sync_first_stages $port] < 0} {
    error "no synchronizer first stage found behind $port"
  }
}
puts "scan swap: $swap_count flops replaced, [llength $sync_first_stages] synchronizer first stages kept"
