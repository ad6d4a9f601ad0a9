# =============================================================================
# verdicts.tcl : verdict lines shared by the target checks
# =============================================================================

set level  $::env(MRS_LEVEL)
set root   $::env(MRS_ROOT)
set failed 0

# One line an item: PASS or FAIL, its name, its value and its limit
proc verdict {name ok value limit} {
  global failed
  if {$ok} {
    puts [format "PASS %-28s %-10s %s" $name $value $limit]
  } else {
    puts [format "FAIL %-28s %-10s %s" $name $value $limit]
    incr failed
  }
}

# The checks run as one body. A Tcl error, a tool error or a missing input
# ends it with a failed item, so that nothing unread can pass.
proc run_checks {body} {
  global failed
  if {[catch {uplevel #0 $body} message]} {
    verdict check_ran 0 error "no error"
    puts "  $message"
  }
  if {$failed} {
    puts "$failed failed"
  }
  exit [expr {$failed > 0}]
}

proc require_file {path what} {
  if {![file readable $path]} {
    error "$what $path cannot be read"
  }
}

proc open_database {} {
  set odb $::env(TARGET_ODB)
  require_file $odb database
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb holds no block"
  }
  return $block
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard cells that carry logic: macros, partitions, taps, fillers and
# decaps aside
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}
