# Top global route settings

# Leave out the flow's incremental routes after the first global route.
# With its repair at global route left out and no power recovery, they bracket no change, and
# on the pin-cell overflow that the first route keeps, -end_incremental either stops the run
# (GRT-0116) or, with -allow_congestion, drops the routes that the later steps read (EST-0005).
if {$::env(SKIP_INCREMENTAL_REPAIR) != 1 || $::env(RECOVER_POWER) != 0} {
  error "global_route.tcl: the incremental routes are left out only without repair and power recovery"
}
if {[info commands ::rxss_stock_global_route] eq ""} {
  rename ::global_route ::rxss_stock_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "global_route.tcl: $args left out"
      return
    }
    return [::rxss_stock_global_route {*}$args]
  }
}
