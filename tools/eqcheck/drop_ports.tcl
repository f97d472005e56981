#!/usr/bin/env tclsh
# tclsh drop_ports.tcl IN.v OUT.v TOP PORT.. : a copy of a gatesyn netlist whose TOP lacks the named output ports.
# The ports become plain wires, so the cells that drive them stay; eqcheck then compares the remaining outputs.
lassign $argv source target top
set ports [lrange $argv 3 end]
set in [open $source r]
set text [read $in]
close $in

set start [string first "module $top\(" $text]
if {$start < 0} { error "module $top not found in $source" }
set open_at [expr {$start + [string length "module $top"]}]
set close_at [string first ")" $text $open_at]
set header_end [string first ";" $text $close_at]
set body_end [string first "endmodule" $text $header_end]
set names [lmap name [split [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]] ,] { string trim $name }]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
  set at [lsearch -exact $names $port]
  if {$at < 0} { error "$port is not a port of $top" }
  set names [lreplace $names $at $at]
  set pattern [format {\n(\s*)output((?:\s+\[[^\]]*\])?)\s+%s;} [string map {\\ \\\\ [ \\[ ] \\] . \\.} $port]]
  if {[regsub $pattern $body "\n\\1wire\\2 $port;" body] != 1} { error "no single output declaration of $port in $top" }
}

set out [open $target w]
puts -nonewline $out [string range $text 0 $open_at]
puts -nonewline $out [join $names ", "]
puts -nonewline $out [string range $text $close_at $header_end]
puts -nonewline $out $body
puts -nonewline $out [string range $text $body_end end]
close $out
