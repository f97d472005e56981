# Where SLVT is spent: the level's SLVT logic cells by the worst setup slack
# through them at SS, on the final database with its extracted parasitics

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_libraries SS
read_db $build_dir/$stage.odb
read_constraints
if {![file exists $build_dir/$stage.spef]} {
  error "no parasitics $build_dir/$stage.spef"
}
read_spef $build_dir/$stage.spef
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Slack bins in ps, as a share of the period
set bins {0.05 0.10 0.20 1e9}
set counts [lrepeat [llength $bins] 0]
set clock_cells 0
set unconstrained 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr total
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    incr clock_cells
    continue
  }
  set worst {}
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    incr unconstrained
    continue
  }
  for {set index 0} {$index < [llength $bins]} {incr index} {
    if {$worst < [lindex $bins $index] * $period} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
      break
    }
  }
}

puts "slvt_slack $level $stage: $total SLVT cells, $clock_cells in the clock tree, $unconstrained on no timed path"
foreach limit $bins count $counts {
  set label [expr {$limit > 1 ? "the rest" : [format "below %.0f ps" [expr {$limit * $period}]]}]
  puts [format "slvt_slack %-16s %6d" $label $count]
}
