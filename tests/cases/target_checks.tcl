# LEVEL=ccu_bank DB=build/ccu_bank/cts.odb openroad -no_init -exit tests/cases/target_checks.tcl
# Each case spoils the database in memory in one way and expects the target
# check of that item to fail. The top's case needs LEVEL=ccu.

set targets_procs_only 1
source scripts/check_targets.tcl
load_level
set block [ord::get_db_block]

set cases_failed 0
proc expect_fail {name item script {pattern *}} {
  set ::verdicts {}
  if {[catch {uplevel #0 $script} message]} {
    puts "FAIL case/$name: stopped: $message"
    incr ::cases_failed
  } elseif {![dict exists $::verdicts $item]} {
    puts "FAIL case/$name: $item was not checked"
    incr ::cases_failed
  } elseif {[lindex [dict get $::verdicts $item] 0]} {
    puts "FAIL case/$name: $item passed"
    incr ::cases_failed
  } elseif {![string match $pattern [lindex [dict get $::verdicts $item] 1]]} {
    puts "FAIL case/$name: $item failed for another reason"
    incr ::cases_failed
  } else {
    puts "PASS case/$name: $item failed"
  }
}

proc finish_cases {} {
  puts "target check cases: $::cases_failed failed"
  exit [expr {$::cases_failed ? 1 : 0}]
}

proc keep_out {insts} {
  foreach inst $insts {
    $inst rename kept_[$inst getName]
  }
}

# The partitions' flops are given 500 to 700 ps of latency inside them. The
# top's own registers, which have no tree on the placed database, are taken
# out, so the partitions' pins and latencies alone set the insertion.
if {$level eq "ccu"} {
  proc clock_tree_missing {} {
    return ""
  }
  proc view_latency {partition} {
    return {500.0 700.0}
  }
  expect_fail view_latency clock/insertion {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        odb::dbInst_destroy $inst
      }
    }
    estimate_parasitics -placement
    check_clock
  } {* in the view*}
  finish_cases
}

# the database passes every check
foreach check {check_vt check_spare_share check_spare_reach check_clock} {
  if {[catch $check message] || !$message} {
    puts "FAIL clean/$check: $message"
    incr cases_failed
  } else {
    puts "PASS clean/$check"
  }
}

# a flop moved up to the first net of the tree
expect_fail early_flop clock/skew {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![string match spare_* [$inst getName]]} {
      set pin [$inst findITerm CLK]
      break
    }
  }
  set leaf [$pin getNet]
  set root [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm Y]
  $pin disconnect
  $pin connect [$root getNet]
  check_clock
}
$pin disconnect
$pin connect $leaf

# every clock buffer a delay cell
expect_fail weak_tree clock/insertion {
  set swapped {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      lappend swapped $inst [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
    }
  }
  check_clock
}
foreach {inst master} $swapped {
  $inst swapMaster $master
}

# a third of the cells swapped to SLVT
expect_fail slvt_cells vt/slvt {
  set count 0
  foreach inst [level_cells] {
    set master [[$inst getMaster] getName]
    if {$count % 3 == 0 && ![$inst isDoNotTouch] && [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL slvt]} {
      $inst swapMaster [[ord::get_db] findMaster $slvt]
    }
    incr count
  }
  check_vt
}

# no nand spare in the south half of the core
expect_fail south_without_nand spares/reach/nand {
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set south {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_nand2 [$inst getName]] && [[$inst getBBox] yMax] < $middle} {
      lappend south $inst
    }
  }
  keep_out $south
  check_spare_reach
}

# one spare cluster in five left
expect_fail few_spares spares/share {
  set others {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index] && $index % 5} {
      lappend others $inst
    }
  }
  keep_out $others
  check_spare_share
}

finish_cases
