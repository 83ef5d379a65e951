# Removes logic cells, clock buffers among them, whose outputs drive nothing,
# over and over until none is left. Flops, clock gates, macros and physical
# cells stay. Returns the count.
proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set count 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {$outputs == 0 || $used} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr count
      set found 1
    }
  }
  return $count
}
