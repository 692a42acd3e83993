# ============================================================================
# clock_arrivals.tcl : arrival at every pin of the clock network
# ============================================================================

set corners {SS}
source flow/common/setup.tcl

foreach name {ODB SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_arrivals: $name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SPEF)] {
  if {![file isfile $file]} {
    error "clock_arrivals: no file $file"
  }
}

read_db $::env(ODB)
read_spef $::env(SPEF)
set clock_tree_built 1
read_constraints func

# Late rising arrival at SS, at the driver and every load of each clock net
set out [open $::env(OUT) w]
puts $out "pin\tmaster\tnet\tarrival_ps"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {[llength $pin] != 1} {
      error "clock_arrivals: the timer has no pin $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock_arrivals: no arrival at $name"
    }
    puts $out [format "%s\t%s\t%s\t%.3f" $name [[$inst getMaster] getName] [$net getName] $arrival]
    incr count
  }
}
close $out
puts "summary: clock_arrivals $count pins written to $::env(OUT)"
