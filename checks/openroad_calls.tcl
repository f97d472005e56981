# Every command, option, property and object method that the layout scripts call, looked up in OpenROAD.
# Calls of procs in ROUTER_PROCS count as the router's layer, not as OpenROAD's.

# Scripts read as Tcl reads them, without running them. A command is {line words}, a word is
# {kind text substitutions line}, where kind is brace or word and substitutions are the commands of its
# brackets. A text that Tcl would not read fails.
proc parse_script {text start line terminator} {
  set commands {}
  set length [string length $text]
  set i $start
  while 1 {
    while {$i < $length && [string first [string index $text $i] " \t\n\r;"] >= 0} {
      incr i
    }
    if {$i < $length && [string range $text $i $i+1] eq "\\\n"} {
      incr i 2
      continue
    }
    if {$i >= $length} {
      if {$terminator ne ""} {
        error "no closing $terminator"
      }
      return [list $commands $i]
    }
    set char [string index $text $i]
    if {$char eq $terminator} {
      return [list $commands [expr {$i + 1}]]
    }
    if {$char eq "#"} {
      while {$i < $length && [string index $text $i] ne "\n"} {
        if {[string index $text $i] eq "\\"} {
          incr i
        }
        incr i
      }
      continue
    }
    set command_line [expr {$line + [regexp -all \n [string range $text 0 $i-1]]}]
    set words {}
    while {$i < $length} {
      set char [string index $text $i]
      if {$char eq "\n" || $char eq ";" || $char eq $terminator} break
      if {$char eq " " || $char eq "\t" || $char eq "\r"} {
        incr i
        continue
      }
      if {[string range $text $i $i+1] eq "\\\n"} {
        incr i 2
        continue
      }
      set word_line [expr {$line + [regexp -all \n [string range $text 0 $i-1]]}]
      lassign [parse_word $text $i $line $terminator] word i
      lappend words [linsert $word end $word_line]
    }
    lappend commands [list $command_line $words]
  }
}

# One word from index i: {word next_index}
proc parse_word {text i line terminator} {
  set length [string length $text]
  if {[string range $text $i $i+2] eq "\{*\}" && [string first [string index $text $i+3] " \t\n;"] < 0} {
    incr i 3
  }
  set start $i
  set substitutions {}
  set char [string index $text $i]
  if {$char eq "\{"} {
    set depth 0
    for {} {$i < $length} {incr i} {
      set char [string index $text $i]
      if {$char eq "\\"} {
        incr i
      } elseif {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    if {$i >= $length} {
      error "no closing brace"
    }
    incr i
    word_end $text $i $terminator
    return [list [list brace [string range $text $start+1 $i-2] {}] $i]
  }
  set quoted [expr {$char eq "\""}]
  if {$quoted} {
    incr i
  }
  while {$i < $length} {
    set char [string index $text $i]
    if {$char eq "\\"} {
      if {!$quoted && [string index $text $i+1] eq "\n"} break
      incr i 2
    } elseif {$char eq "\["} {
      lassign [parse_script $text [expr {$i + 1}] $line "\]"] nested i
      lappend substitutions {*}$nested
    } elseif {$char eq "\$" && [string index $text $i+1] eq "\{"} {
      set i [string first "\}" $text $i]
      if {$i < 0} {
        error "no closing brace of a variable name"
      }
      incr i
    } elseif {$quoted && $char eq "\""} {
      incr i
      word_end $text $i $terminator
      break
    } elseif {!$quoted && ([string first $char " \t\n\r;"] >= 0 || $char eq $terminator)} {
      break
    } else {
      incr i
    }
  }
  if {$quoted && [string index $text $i-1] ne "\""} {
    error "no closing quote"
  }
  set body [string range $text $start $i-1]
  if {$quoted} {
    set body [string range $body 1 end-1]
  }
  return [list [list word $body $substitutions] $i]
}

proc word_end {text i terminator} {
  set char [string index $text $i]
  if {$char ne "" && [string first $char " \t\n\r;"] < 0 && $char ne $terminator} {
    error "extra characters after a closing brace or quote"
  }
}

# Bracket commands in an expression
proc expression_commands {text line} {
  set commands {}
  set length [string length $text]
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $text $i]
    if {$char eq "\\"} {
      incr i
    } elseif {$char eq "\["} {
      lassign [parse_script $text [expr {$i + 1}] $line "\]"] nested i
      lappend commands {*}$nested
      incr i -1
    }
  }
  return $commands
}

proc literal {word} {
  lassign $word kind text
  if {$kind eq "brace" || ![regexp {[\[\$\\]} $text]} {
    return 1
  }
  return 0
}

# Word roles of the control commands: script, expression or a command as a list
proc word_roles {name words} {
  set count [llength $words]
  set roles [lrepeat $count data]
  switch -- $name {
    if {
      set i 1
      while {$i < $count} {
        lset roles $i expression
        incr i
        if {[lindex $words $i 1] eq "then"} {
          incr i
        }
        lset roles $i script
        incr i
        if {[lindex $words $i 1] eq "elseif"} {
          incr i
        } elseif {[lindex $words $i 1] eq "else"} {
          lset roles $i+1 script
          break
        } else {
          break
        }
      }
    }
    while {
      set roles {data expression script}
    }
    for {
      set roles {data script expression script script}
    }
    foreach - lmap {
      lset roles end script
    }
    proc {
      lset roles 3 script
    }
    catch - time {
      lset roles 1 script
    }
    expr {
      set roles [concat data [lrepeat [expr {$count - 1}] expression]]
    }
    namespace {
      if {[lindex $words 1 1] eq "eval"} {
        lset roles end script
      }
    }
    dict {
      if {[lindex $words 1 1] in {for map with}} {
        lset roles end script
      }
    }
    switch {
      set body [lindex $words end]
      if {[lindex $body 0] eq "brace"} {
        lset roles end switch
      } else {
        for {set i [expr {$count - 1}]} {$i > 1 && ![string match -* [lindex $words $i-1 1]]} {incr i -2} {
          lset roles $i script
        }
      }
    }
    eval - tee {
      lset roles end command
    }
    default {
      if {[dict exists $::script_arguments $name]} {
        foreach index [dict get $::script_arguments $name] {
          if {$index < $count} {
            lset roles $index script
          }
        }
      }
    }
  }
  return $roles
}

# Calls found: kind name -> list of file:line
proc record {kind name place} {
  dict lappend ::calls [list $kind $name] $place
}

proc visit {file commands} {
  foreach command $commands {
    lassign $command line words
    if {![llength $words]} continue
    set place $file:$line
    set ::place $place
    set first [lindex $words 0]
    if {![literal $first] && [regexp {^[A-Za-z_:]*(\$\{?[A-Za-z_]+\}?[A-Za-z_:]*)+$} [lindex $first 1]] \
      && [regsub -all {\$\{?[A-Za-z_]+\}?} [lindex $first 1] ""] ne ""} {
      # A name made up around a variable, such as unset_${direction}_delay
      record pattern [regsub -all {\$\{?[A-Za-z_]+\}?} [lindex $first 1] *] $place
      set name ""
    } elseif {![literal $first]} {
      if {[regexp {^\$[A-Za-z_:]+(\([^\[\]]*\))?$} [lindex $first 1]] || [regexp {^\[.*\]$} [lindex $first 1]]} {
        set method [lindex $words 1]
        if {$method eq "" || ![literal $method]} {
          error "an object call without a method name"
        }
        record method [lindex $method 1] $place
        if {[regexp {^\$([A-Za-z_]+)$} [lindex $first 1] -> variable]} {
          dict lappend ::receivers [list $::scope $variable] [list [lindex $method 1] $place]
        }
      } else {
        error "a command name that is not written out"
      }
      set name ""
    } else {
      set name [lindex $first 1]
      record command $name $place
      foreach word [lrange $words 1 end] {
        set text [lindex $word 1]
        if {[literal $word] && [regexp {^-[A-Za-z][A-Za-z0-9_]*$} $text]} {
          record option [list $name $text] $place
        } elseif {[regexp {^\$([A-Za-z_]+)$} $text -> variable] && [dict exists $::option_variables $variable]} {
          record option [list $name [dict get $::option_variables $variable]] $place
        }
      }
      # Properties: get_property [-object_type TYPE] OBJECT NAME
      if {$name eq "get_property"} {
        set arguments [lrange $words 1 end]
        if {[lindex $arguments 0 1] eq "-object_type"} {
          set arguments [lrange $arguments 2 end]
        }
        lassign $arguments object property
        if {[llength $arguments] == 2 && [literal $property]} {
          record property [lindex $property 1] $place
          if {[regexp {^\$([A-Za-z_]+)$} [lindex $object 1] -> variable]} {
            dict lappend ::property_receivers [list $::scope $variable] [list [lindex $property 1] $place]
          }
        }
      }
      # An option kept in a variable, such as set mode -routability_driven
      if {$name eq "set" && [llength $words] == 3 && [literal [lindex $words 2]] && [regexp {^-[A-Za-z][A-Za-z0-9_]*$} [lindex $words 2 1]]} {
        dict set ::option_variables [lindex $words 1 1] [lindex $words 2 1]
      }
    }
    foreach word $words role [word_roles $name $words] {
      lassign $word kind text substitutions line
      visit $file $substitutions
      switch -- $role {
        script {
          if {$kind eq "brace"} {
            set outer $::scope
            if {$name eq "proc"} {
              set ::scope $file:[lindex $words 1 1]
            }
            visit $file [lindex [parse_script $text 0 $line ""] 0]
            set ::scope $outer
          }
        }
        expression {
          if {$kind eq "brace"} {
            visit $file [expression_commands $text $line]
          }
        }
        switch {
          set parts {}
          foreach part [lindex [parse_script $text 0 $line ""] 0] {
            lappend parts {*}[lindex $part 1]
          }
          foreach {pattern body} $parts {
            if {[lindex $body 1] ne "-"} {
              visit $file [lindex [parse_script [lindex $body 1] 0 $line ""] 0]
            }
          }
        }
        command {
          # A command built as [list NAME ...]
          foreach nested $substitutions {
            lassign $nested nested_line nested_words
            if {[lindex $nested_words 0 1] eq "list" && [llength $nested_words] > 1} {
              visit $file [list [list $nested_line [lrange $nested_words 1 end]]]
            }
          }
        }
      }
    }
  }
}

# Procs a file defines, and names it renames to
proc defined_names {commands {namespace ""}} {
  set names {}
  foreach command $commands {
    lassign $command line words
    set name [lindex $words 0 1]
    if {$name in {proc rename} && [llength $words] >= 3} {
      set defined [lindex $words [expr {$name eq "proc" ? 1 : 2}] 1]
      lappend names $defined
      if {$namespace ne ""} {
        lappend names ${namespace}::$defined [string trimleft ${namespace}::$defined :]
      }
    }
    # A proc's argument named body, script or commands is run as a script
    if {$name eq "proc" && [llength $words] == 4} {
      set index 1
      foreach argument [lindex $words 2 1] {
        if {[lindex $argument 0] in {body script commands}} {
          dict lappend ::script_arguments [lindex $words 1 1] $index
        }
        incr index
      }
    }
    foreach word $words {
      lassign $word kind text substitutions
      if {$kind eq "brace" && $name ne "proc"} {
        set inner $namespace
        if {$name eq "namespace" && [lindex $words 1 1] eq "eval"} {
          set inner ::[string trimleft [lindex $words 2 1] :]
        }
        if {![catch {parse_script $text 0 0 ""} nested]} {
          lappend names {*}[defined_names [lindex $nested 0] $inner]
        }
      }
    }
  }
  return $names
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Files
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(CALL_FILES)]} {
  set files $::env(CALL_FILES)
} else {
  set files {}
  foreach pattern {flow/*.tcl checks/*.tcl eco/*.tcl constraints/*.sdc} {
    lappend files {*}[lsort [glob -directory $repo_dir $pattern]]
  }
}

set calls {}
set receivers {}
set property_receivers {}
set property_kinds {}
set script_arguments {}
set failures 0
set project_procs {}
set helper_procs {}
set parsed {}
foreach path $files {
  set file [string map [list $repo_dir/ ""] $path]
  if {[catch {parse_script [read_text $path] 0 1 ""} result]} {
    puts "FAIL $file: not read ($result)"
    incr failures
    continue
  }
  set commands [lindex $result 0]
  dict set parsed $file $commands
  lappend project_procs {*}[defined_names $commands]

  # Procs of helpers sourced from a fixed path outside the repository
  foreach command $commands {
    lassign $command line words
    if {[lindex $words 0 1] eq "source" && [literal [lindex $words 1]] && [file pathtype [lindex $words 1 1]] eq "absolute"} {
      lappend helper_procs {*}[defined_names [lindex [parse_script [read_text [lindex $words 1 1]] 0 1 ""] 0]]
    }
  }
}
set router_procs {}
if {[info exists ::env(ROUTER_PROCS)]} {
  set router_procs [defined_names [lindex [parse_script [read_text $::env(ROUTER_PROCS)] 0 1 ""] 0]]
}

dict for {file commands} $parsed {
  set option_variables {}
  set scope $file
  if {[catch {visit $file $commands} message]} {
    puts "FAIL $::place: not read ($message)"
    incr failures
  }
}


# Tcl's own commands, whose options are Tcl's
set plain [interp create]
set tcl_commands [interp eval $plain {info commands}]
interp delete $plain

# Method names of the database and timing objects, from their wrapped classes
# Methods of each wrapped class, from its commands CLASS_METHOD beside the class command CLASS
set class_methods {}
foreach namespace [namespace children ::] {
  foreach command [info commands ${namespace}::*_*] {
    if {[regexp {^(.*::[A-Za-z0-9]+)_(.+)$} $command -> class method] && [info commands $class] ne ""} {
      dict lappend class_methods $class $method
    }
  }
}

proc method_exists {method} {
  dict for {class methods} $::class_methods {
    if {$method in $methods} {
      return 1
    }
  }
  return 0
}

# The methods called on one variable in one proc belong to one object, so one class must have them all
proc receiver_misses {uses} {
  set best {}
  dict for {class methods} $::class_methods {
    set misses {}
    foreach use $uses {
      if {[lindex $use 0] ni $methods} {
        lappend misses $use
      }
    }
    if {$best eq "" || [llength $misses] < [llength [lindex $best 1]]} {
      set best [list $class $misses]
    }
  }
  return $best
}

# One object of each kind that get_property takes, from two registers of the kit's cells and a buffer,
# timed against one clock
proc sample_objects {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  set channel [file tempfile netlist sample.v]
  puts $channel "module sample (clk, d, q);
  input clk, d;
  output q;
  wire a, b;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(a));
  BUFx2_ASAP7_75t_R buffer (.A(a), .Y(b));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(b), .QN(q));
endmodule"
  close $channel
  read_verilog $netlist
  file delete $netlist
  link_design sample
  create_clock -name clk -period 1000 [get_ports clk]
  set_input_delay 0 -clock clk [get_ports d]
  set_output_delay 0 -clock clk [get_ports q]
  sta::worst_slack_cmd max

  # Path ends last only until the next search, which a pin's arrival can start, so each try finds its own
  return {
    path_end {lindex [find_timing_paths -path_delay max] 0}
    path {lindex [get_property [lindex [find_timing_paths -path_delay max] 0] points] 0}
    pin {get_pins second/D}
    port {get_ports d}
    instance {get_cells second}
    net {get_nets b}
    clock {get_clocks clk}
    lib_cell {get_lib_cells */BUFx2_ASAP7_75t_R}
    lib_pin {get_lib_pins */BUFx2_ASAP7_75t_R/A}
    library {lindex [get_libs *] 0}
  }
}

proc property_kinds {property} {
  if {![dict exists $::property_kinds $property]} {
    set kinds {}
    dict for {kind object} $::samples {
      if {![catch {get_property [eval $object] $property}]} {
        lappend kinds $kind
      }
    }
    dict set ::property_kinds $property $kinds
  }
  return [dict get $::property_kinds $property]
}

proc usage {name} {
  foreach key [list $name [namespace tail $name]] {
    if {[info exists ::sta::cmd_args($key)]} {
      return $::sta::cmd_args($key)
    }
  }
  return ""
}

if {[catch {sample_objects} samples]} {
  puts "FAIL no objects to try the properties on ($samples)"
  set samples {}
  incr failures
}

set counts {command 0 pattern 0 option 0 property 0 method 0 router 0}
foreach key [lsort [dict keys $calls]] {
  lassign $key kind name
  set places [dict get $calls $key]
  set where "[lindex $places 0][expr {[llength $places] > 1 ? " and [expr {[llength $places] - 1}] more" : ""}]"
  set verdict ""
  switch -- $kind {
    command {
      if {$name in $router_procs} {
        dict incr counts router
        continue
      }
      if {$name in $project_procs || $name in $helper_procs} continue
      if {[info commands $name] eq "" && ![auto_load $name]} {
        set verdict "command $name is not in OpenROAD"
      }
    }
    option {
      lassign $name command option
      if {$command in $tcl_commands || $command in $project_procs || $command in $helper_procs || $command in $router_procs} continue
      if {[info commands $command] eq ""} continue
      set text [usage $command]
      if {$text eq ""} {
        set verdict "option $command $option: OpenROAD gives no usage of $command"
      } elseif {![regexp -- "(^|\[^A-Za-z0-9_\])[string map {- \\-} $option](\[^A-Za-z0-9_\]|\$)" $text]} {
        set verdict "option $command $option is not in OpenROAD"
      }
      set name "$command $option"
    }
    pattern {
      if {[info commands $name] eq ""} {
        set verdict "no command of OpenROAD matches $name"
      }
    }
    property {
      if {![llength [property_kinds $name]]} {
        set verdict "property $name is on no object of OpenROAD"
      }
    }
    method {
      if {![method_exists $name]} {
        set verdict "object method $name is in no class of OpenROAD"
      }
    }
  }
  dict incr counts $kind
  if {$verdict eq ""} {
    puts "PASS $kind $name"
  } else {
    puts "FAIL $verdict ($where)"
    incr failures
  }
}

dict for {key uses} $receivers {
  lassign $key scope variable
  lassign [receiver_misses $uses] class misses
  foreach miss [lsort -unique -index 0 $misses] {
    lassign $miss method place
    if {![method_exists $method]} continue
    puts "FAIL object method $method: no class of OpenROAD has it with the other methods called on \$$variable, [lsort -unique [lmap use $uses {lindex $use 0}]] ($place)"
    incr failures
  }
}

# The properties read from one variable in one proc belong to one object, so one kind must have them all
dict for {key uses} $property_receivers {
  lassign $key scope variable
  set properties [lsort -unique [lmap use $uses {lindex $use 0}]]
  set best {}
  dict for {kind object} $samples {
    set misses [lmap use $uses {expr {$kind in [property_kinds [lindex $use 0]] ? [continue] : $use}}]
    if {$best eq "" || [llength $misses] < [llength [lindex $best 1]]} {
      set best [list $kind $misses]
    }
  }
  foreach miss [lsort -unique -index 0 [lindex $best 1]] {
    lassign $miss property place
    if {![llength [property_kinds $property]]} continue
    puts "FAIL property $property: no object of OpenROAD has it with the others read from \$$variable, $properties ($place)"
    incr failures
  }
}

puts [format "openroad calls: %d files, %d commands, %d options, %d properties, %d object methods checked, %d procs of the router called, %d failed" \
  [llength $files] [expr {[dict get $counts command] + [dict get $counts pattern]}] [dict get $counts option] \
  [dict get $counts property] [dict get $counts method] [dict get $counts router] $failures]
exit [expr {$failures > 0}]
