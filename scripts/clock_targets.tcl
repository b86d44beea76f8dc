set balance_limit 30.0   ;# residual skew in the partition port budgets, ps

proc fail {message} {
  lappend ::failures $message
  puts "FAIL    $message"
}

proc pass {message} {
  puts "pass    $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# Slew limits on clock paths are recorded as the SDC is read, with the
# value and the clocks that each one names.
set clock_path_limits {}
rename set_max_transition ::sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values {}
    foreach word $args {
      if {$word ni {-clock_path -data_path -rise -fall}} { lappend values $word }
    }
    lassign $values limit objects
    set clocks {}
    foreach object $objects {
      if {[catch {get_full_name $object} name]} { set name $object }
      lappend clocks $name
    }
    lappend ::clock_path_limits [list $limit $clocks]
  }
  ::sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] flat_session.tcl]
set failures {}
set checks $::env(CLOCK_CHECKS)
puts "Clock targets of $design, mode $mode, corner $corner: $checks"

# BALANCE ACROSS THE HIERARCHY
# The late arrival at a register's clock pin is its insertion delay from
# the clk port, derate included.
if {"balance" in $checks} {
  set figures [report_arrivals $lanes]
  if {![dict exists $figures top]} {
    fail "no register of the top reached by clk, so the balance is not measured"
  }
  if {$::unreached_registers > 0} {
    fail "$::unreached_registers registers without a rising clk arrival, left out of the balance"
  }
  foreach group [concat top $lanes] {
    if {![dict exists $figures $group]} { continue }
    lassign [dict get $figures $group] count minimum mean maximum
    puts [format "figure  %s insertion delay %.1f ps mean, %.1f to %.1f ps over %d registers" \
      $group $mean $minimum $maximum $count]
  }
  foreach lane $lanes {
    if {![dict exists $figures $lane] || ![dict exists $figures top]} {
      fail "$lane: no arrival to compare with the top's"
      continue
    }
    set offset [expr {[lindex [dict get $figures $lane] 2] - [lindex [dict get $figures top] 2]}]
    expect {abs($offset) <= $balance_limit} \
      [format "%s registers %+.1f ps from the top's (mean arrival), at most %.0f ps" $lane $offset $balance_limit]
  }
}

# SLEW ON THE CLOCK TREE
# Every pin that carries a clock is read: tree buffers and inverters,
# clock gates, muxes and register and memory clock pins.
if {"slew" in $checks} {
  if {![llength $clock_path_limits]} {
    fail "the SDC sets no slew limit on clock paths, so there is nothing to measure"
  }
  foreach entry $clock_path_limits {
    lassign $entry limit clocks
    set over 0
    set count 0
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} { continue }
      set named 0
      foreach clock [get_property $pin clocks] {
        if {[get_full_name $clock] in $clocks} { set named 1 }
      }
      if {!$named} { continue }
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} { puts [format "        %s %.1f ps" [get_full_name $pin] $slew] }
      }
    }
    expect {$count > 0 && $over == 0} \
      [format "clock slew of %s, %d pins, worst %.1f ps at %s, %d over %s ps" $clocks $count $worst \
        $worst_pin $over $limit]
  }
}

# RESULT
if {[llength $failures]} {
  puts "clock targets $design $mode $corner: FAIL"
  exit 1
}
puts "clock targets $design $mode $corner: PASS"
