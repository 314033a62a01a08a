# Partition route ECO

set results $::env(RXSS_RESULTS)
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]

# Slow the write-side synchronizer crossings for shift-mode hold.
# In shift both ends run on scan_clk, the lane tree reaches the write pointer about 35 ps ahead of the
# core tree at the first synchronizer stages, and the D pin keeps its hold check although the scan
# multiplexer selects SI. The flow times these crossings only in the functional constraints, without a
# hold check, so they reach sign-off 4 to 9 ps short at FF. The RVT twins of the launching flops and
# of the first stages add about 10 ps, and they share the LVT cells' layout, so no wire moves.
set slow_flop SDFHx1_ASAP7_75t_R
set slow_master [[ord::get_db] findMaster $slow_flop]
set swapped 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc swap_flop {inst master} {
  if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
  if {[[$inst getMaster] getName] ne [$master getName]} {
    $inst swapMaster $master
  }
  puts "eco: [$inst getName] is now [$master getName]"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_elastic/(gray_bit\\?\[\d+\\?\]\.u_write_gray_sync|u_overflow_sync)/stage1$} $name]} {
    continue
  }
  swap_flop $inst $slow_master
  incr swapped

  # Find the launching flop behind the inverter at the D pin
  set source [driver_of [[$inst findITerm D] getNet]]
  if {[string match INV* [[$source getMaster] getName]]} {
    # Give the inverter its RVT twin too, which adds a few ps where the flops alone leave the step short
    set inverter_master [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL)$} [[$source getMaster] getName] _ASAP7_75t_R]]
    if {[[$source getMaster] getName] ne [$inverter_master getName]} {
      puts "eco: [$source getName] is now [$inverter_master getName]"
      $source swapMaster $inverter_master
    }
    set source [driver_of [[$source findITerm A] getNet]]
  }
  swap_flop $source $slow_master
  incr swapped
}
if {$swapped != 10} {
  error "eco: expected 5 crossings with 10 flops, found $swapped flops"
}

write_db $results/5_4_eco.odb
puts "eco: done, $swapped flops swapped"
