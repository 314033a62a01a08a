# Gate netlist dump for the cone extraction

set netlist $::env(RXSS_ECO_NETLIST)
set dump $::env(RXSS_ECO_DUMP)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's and the macros' LEFs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(RXSS_CHAIN_VIEWS)/rxss_chain.lef

# Link the netlist flat
puts "netlist_dump: reading $netlist"
read_verilog $netlist
link_design rxss_top
set block [ord::get_db_block]

# Write one line per port, instance and pin
set stream [open $dump w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $stream [join [list B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $stream [join [list I [$inst getName] [$master getName] [$master getType]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $stream [join [list P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] "\t"]
  }
  incr count
}
close $stream
puts "netlist_dump: $count instances, [llength [$block getBTerms]] ports written to $dump"
