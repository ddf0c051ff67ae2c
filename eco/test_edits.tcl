# Kit-update edits on planted cells

source flow/settings.tcl
source eco/edits.tcl
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $::env(KIT)/set_rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set kinds [read_banned_kinds $::env(KIT)/banned_kinds.txt]
file mkdir $::env(WORK)
set failures 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "test_edits: pass: $message"
  } else {
    puts "test_edits: FAIL: $message"
    incr ::failures
  }
}

# Count the instances banned under the given kinds of rule
proc count_kinds {kinds wanted} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kinds $master] && [dict get $kinds $master] in $wanted} {
      incr count
    }
  }
  return $count
}

# Find a two-input XOR whose output feeds one two-input XOR or XNOR alone
proc find_chain {second_kind used} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__xor2_1" || [dict exists $used [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [[$load getMaster] getName] eq "sky130_fd_sc_hd__${second_kind}_1"
          && ![dict exists $used [$load getName]]} {
        return [list $inst $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return {}
}

# Plant a three-input cell in place of a chain of two
# The planted cell computes what the chain did, so the design's function
# stands and the split can be proved against the RTL.
proc plant {second_kind planted_kind used} {
  set block [ord::get_db_block]
  set chain [find_chain $second_kind $used]
  if {$chain eq ""} {
    error "test_edits: no xor2 into $second_kind chain to plant on"
  }
  lassign $chain first second joined_pin
  set other_pin [expr {$joined_pin eq "A" ? "B" : "A"}]
  set inputs [list [[$first findITerm A] getNet] [[$first findITerm B] getNet] [[$second findITerm $other_pin] getNet]]
  set output_pin [expr {$second_kind eq "xor2" ? "X" : "Y"}]
  set output [[$second findITerm $output_pin] getNet]
  set middle [[$first findITerm X] getNet]
  lassign [$second getLocation] x y
  set name [$second getName]
  puts "test_edits: planting $planted_kind $name for [$first getName] and $name"
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  set planted [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__${planted_kind}_1] $name]
  foreach pin {A B C} net $inputs {
    [$planted findITerm $pin] connect $net
  }
  [$planted findITerm X] connect $output
  $planted setLocation $x $y
  $planted setPlacementStatus PLACED
  return $name
}

# Plant a three-input XOR and a three-input XNOR
set present [count_kinds $kinds {xor3 xnor3}]
puts "test_edits: $present three-input XOR and XNOR cells in the layout before planting"
set used {}
set xor3 [plant xor2 xor3 $used]
dict set used $xor3 1
set xnor3 [plant xnor2 xnor3 $used]
expect {[count_kinds $kinds {xor3 xnor3}] == $present + 2} "one three-input XOR and one XNOR planted"
expect {[llength [find_tristates $kinds]] == 0} "no tri-state driver found in the planted layout"

# Split them
set log [open $::env(WORK)/changes.rpt w]
set added [split_xor3 $kinds $log]
close $log
expect {[count_kinds $kinds {xor3 xnor3}] == 0} "no three-input XOR or XNOR left after the split"
expect {[llength $added] == 2 * ($present + 2)} "two two-input cells added for each"
foreach name [list $xor3 $xnor3] kind {xor2 xnor2} {
  set first [$block findInst eco_kit_${name}_a]
  set second [$block findInst eco_kit_${name}_b]
  expect {$first ne "NULL" && $second ne "NULL"} "$name split into eco_kit_${name}_a and eco_kit_${name}_b"
  if {$first eq "NULL" || $second eq "NULL"} {
    continue
  }
  expect {[[$second getMaster] getName] eq "sky130_fd_sc_hd__${kind}_1"} "$name ends in a $kind"
  expect {[[$first findITerm X] getNet] eq [[$second findITerm A] getNet]} "$name pair joined by a new net"
  expect {[$block findInst $name] eq "NULL"} "$name removed"
}

# Save the split netlist for the banned-cell and equivalence checks
write_verilog -remove_cells $physical_cells $::env(WORK)/split.v

# Strengthen the drive-0 driver of one cell
set load ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__o21ai_0" || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set weak $inst
    }
  }
  if {$load ne ""} {
    break
  }
}
expect {$load ne ""} "an o21ai_0 with a load found"
if {$load ne ""} {
  set log [open $::env(WORK)/strengthen.rpt w]
  set strengthened [strengthen_drivers [list [$load getName]] $kinds $log]
  close $log
  expect {[[$weak getMaster] getName] eq "sky130_fd_sc_hd__o21ai_1"} "[$weak getName] made o21ai_1"
  expect {[$weak getName] in $strengthened} "[$weak getName] returned as strengthened"
}

# Plant a tri-state driver, and save it for a run of the ECO stage
odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__ebufn_1] planted_tristate
set found [find_tristates $kinds]
expect {[llength $found] == 1 && [string match "planted_tristate *" [lindex $found 0]]} "the planted tri-state driver is found"
write_db $::env(WORK)/tristate.odb

if {$failures} {
  puts "test_edits: FAIL, $failures checks failed"
  exit 1
}
puts "test_edits: PASS"
