# Instances of a gate netlist (Verilog) or a placed design (DEF), as {name master} pairs

proc read_instances {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  if {[string match *.def $path]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0} { error "$path has no COMPONENTS section" }
    foreach line [split [string range $text $start $end] "\n"] {
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { lappend found [string map {\\ {}} $name] $master }
    }
  } else {
    if {![regexp {\nmodule\s} $text]} { error "$path holds no module" }
    # Masters are library cells or macros, so an instance line starts with a plain name and an instance name.
    foreach line [split $text "\n"] {
      if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($} $line -> master name]} continue
      if {$master in {module input output inout wire assign}} continue
      lappend found [string trimleft $name \\] $master
    }
  }
  if {![llength $found]} { error "$path holds no instances" }
  return $found
}

proc is_register {master} { regexp {^(DFF|SDF|ASYNC_DFF)} $master }
proc is_macro {master} { string match fakeram* $master }
proc is_physical {master} { regexp {^(TAPCELL|FILLER|DECAP)} $master }
