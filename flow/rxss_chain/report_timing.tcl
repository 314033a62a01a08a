# Partition stage summary

proc ::rxss_stage_summary {stage} {
  foreach name [sta::scenes] {
    puts [format "summary: %s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f (ps)" $stage $name \
      [sta::worst_slack -scene $name -max] [sta::total_negative_slack -scene $name -max] \
      [sta::worst_slack -scene $name -min] [sta::total_negative_slack -scene $name -min]]
  }
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  puts "summary: $stage $cells cells"
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format slack_only
}
