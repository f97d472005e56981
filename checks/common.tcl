# Shared start of the layout checks: the level's database, and verdicts

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc verdict {ok name text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# A missing database is a failure, never a skipped check
proc open_stage {stage} {
  set path $::build_dir/$stage.odb
  if {![file exists $path]} {
    puts "FAIL $stage: no database $path"
    exit 1
  }
  read_db $path
  return [ord::get_db_block]
}

proc finish {} {
  if {$::failures > 0} {
    puts "$::failures check(s) failed"
    exit 1
  }
  exit 0
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cells that carry logic: no blocks, taps, end caps or fill
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [[$inst getMaster] isFiller]} continue
    lappend cells $inst
  }
  return $cells
}
