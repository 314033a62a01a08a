# Partition views

# Load one corner's libraries only, because a view written with several corners loaded takes the slow clock-to-output
set corner $::env(RXSS_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}

# Read the routed partition and its extracted parasitics
read_db $::env(RXSS_RESULTS)/6_final.odb
read_spef $::env(RXSS_RESULTS)/6_final.spef

# Read the functional constraints without their input driving cell.
# write_timing_model would count that cell into every arc from a port (25 ps on the
# clock pin), so that the top would read hold at the partition better than it is.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(RXSS_ROOT)/constraints/rxss_chain_func.sdc
set_propagated_clock [all_clocks]

# Write the views
write_timing_model -library_name rxss_chain_$corner $::env(RXSS_OUT)/rxss_chain_$corner.lib
puts "views: rxss_chain_$corner.lib written"
if {$corner ne "slow"} {
  exit
}

# Write the abstract with M1 to M5 blocked whole and M6 as drawn.
# M6 holds little more than the supply straps, and the top needs its free tracks
# over the partitions for horizontal routes, which the spine alone cannot carry.
set out $::env(RXSS_OUT)
write_abstract_lef -bloat_occupied_layers $out/rxss_chain_blocked.lef
write_abstract_lef $out/rxss_chain_drawn.lef

proc layer_obstructions {path layer} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set obstructions [string range $text [string first "\n  OBS\n" $text] end]
  if {![regexp "\n    LAYER $layer ;\n((?:     RECT \[^\n\]*\n)+)(?=    LAYER|  END)" $obstructions -> rectangles]} {
    error "views: no $layer obstructions in $path"
  }
  return [list $text $rectangles]
}

lassign [layer_obstructions $out/rxss_chain_blocked.lef M6] blocked blocked_m6
lassign [layer_obstructions $out/rxss_chain_drawn.lef M6] drawn drawn_m6
set split [string first "\n  OBS\n" $blocked]
set merged [string range $blocked 0 $split-1][string map [list "    LAYER M6 ;\n$blocked_m6" "    LAYER M6 ;\n$drawn_m6"] [string range $blocked $split end]]
set handle [open $out/rxss_chain.lef w]
puts -nonewline $handle $merged
close $handle
file delete $out/rxss_chain_blocked.lef $out/rxss_chain_drawn.lef
puts "views: rxss_chain.lef written, [regexp -all {RECT} $drawn_m6] M6 obstructions"

