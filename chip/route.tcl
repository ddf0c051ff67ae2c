# Integration trial routing and checks

set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  puts "trial: FAIL $message"
  incr ::failures
}

# Route the top's signals
# The block is blocked on met1 to met5, so every wire runs in the margin
# from a top pin to the block pin that faces it.
set_routing_layers -signal met1-met4
global_route -verbose
detailed_route -output_drc $::env(REPORTS)/trial_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
puts "trial: $violations router violations"
if {$violations} {
  fail "$violations router violations"
}

# Check that every net reaches its pins
set faults [check_wiring]
if {$faults || ![design_is_routed]} {
  fail "$faults wiring faults, or a net is not routed"
}

# Check the supply of the block
foreach iterm [[$block findInst u_block] getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    fail "block supply pin [[$iterm getMTerm] getName] has no net"
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "$net_name grid: $message"
  } else {
    puts "trial: $net_name grid reaches the block"
  }
}

# Report the wire from each top pin to the block
report_wire_length -summary -detailed_route

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {$failures} {
  puts "trial: $failures failures"
  exit 1
}
puts "trial: routed, supplies joined"
