source [file join [file dirname [info script]] .. lib platform.tcl]

set_thread_count $::env(DBD_THREADS)
set views $::env(DBD_VIEWS)

read_db $::env(DBD_IN)
set block [ord::get_db_block]

# NETLISTS
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $views/dbd_physical.v
write_verilog -remove_cells $physical_masters $views/dbd.v
puts "views: netlists written, [llength $physical_masters] fill, tap and decap masters left out of dbd.v"

# PARASITICS
# One extraction serves every corner, because the rules hold a single
# density model and no temperature or process scaling.
set rules $platform_dir/rcx_patterns.rules
set channel [open $rules]
set models [regexp -all -line {^DensityModel } [read $channel]]
close $channel
if {$models != 1} {
  error "$rules holds $models density models, so the corners need their own extraction"
}
extract_parasitics -ext_model_file $rules
write_spef $views/dbd.spef

# ABSTRACT
# The supply straps on M8 and M9 become pin shapes over their whole length,
# so the chip grid can join them anywhere, and they replace the feed points
# at the strap ends. Their vias from M7 up go too, so only M1 to M7 remain
# as obstructions over the full outline. The edit is never written back to a
# database.
set strap_layers {M8 M9}
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$net getName]]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getTopLayer] getName] in $strap_layers} {
          odb::dbSBox_destroy $shape
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $strap_layers} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $pin setPlacementStatus FIRM
      odb::dbSBox_destroy $shape
      incr straps
    }
  }
}
if {$straps == 0} {
  error "no supply strap found on $strap_layers"
}
write_abstract_lef -bloat_occupied_layers $views/dbd.lef
puts "views: abstract written with $straps supply straps on $strap_layers as pins"
