# Outline and utilization report

read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc square_um {value} {
  return [expr {$value / double($::dbu) / $::dbu}]
}

# Sum the area of each kind of instance
set areas {logic 0.0 tap 0.0 physical 0.0 macro 0.0}
set counts {logic 0 tap 0 physical 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *tapvpwrvgnd* $name]} {
    set kind tap
  } elseif {[string match *__decap_* $name] || [string match *__fill_* $name]} {
    set kind physical
  } else {
    set kind logic
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [square_um [expr {double([$master getWidth]) * [$master getHeight]}]]}]
  dict incr counts $kind
}

# Report
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [square_um [expr {double([$core dx]) * [$core dy]}]]
set placed [expr {[dict get $areas logic] + [dict get $areas macro]}]
set with_taps [expr {$placed + [dict get $areas tap]}]
puts "outline: database $::env(INPUT)"
puts [format "outline: die %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
puts [format "outline: core %.2f x %.2f um, %.3f mm2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / 1e6}]]
foreach kind {logic macro tap physical} {
  puts [format "outline: %-8s %7d instances, %.3f mm2" $kind [dict get $counts $kind] [expr {[dict get $areas $kind] / 1e6}]]
}
puts [format "outline: placed area (cells and macros) %.3f mm2, %.1f%% of the core" [expr {$placed / 1e6}] [expr {100.0 * $placed / $core_area}]]
puts [format "outline: utilization with taps %.1f%% of the core" [expr {100.0 * $with_taps / $core_area}]]

# Size the 2:1 die at which the placed area fills 55% of the core
# The die is twice as wide as tall and keeps this layout's core margins.
set core_target [expr {$placed / 0.55}]
set margin_x [expr {($die_width - [$core dx] / double($dbu))}]
set margin_y [expr {($die_height - [$core dy] / double($dbu))}]
set b [expr {2 * $margin_y + $margin_x}]
set height [expr {($b + sqrt($b * $b - 8 * ($margin_x * $margin_y - $core_target))) / 4}]
puts [format "outline: at 55%% the 2:1 die would be %.0f x %.0f um, %.3f mm2" [expr {2 * $height}] $height \
  [expr {2 * $height * $height / 1e6}]]
