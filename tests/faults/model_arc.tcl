# Makes the hold arc of dfe0_i[5] in the given timing model 10 ps longer, which the model check
# must find. Sign-off runs it on its own copy of the project.
set model [lindex $argv 0]
set port {dfe0_i[5]}
set delta 10.0

set channel [open $model]
set text [read $channel]
close $channel

# The arc runs from its timing_type line to the next timing group or pin.
set pin [string first "pin(\"$port\")" $text]
set start [string first "timing_type : hold_rising;" $text $pin]
set next_pin [string first "pin(" $text [expr {$pin + 4}]]
set end [string first "timing()" $text $start]
if {$pin < 0 || $start < 0 || ($next_pin >= 0 && $start > $next_pin)} {
  error "no hold arc on $port in $model"
}
if {$end < 0 || ($next_pin >= 0 && $next_pin < $end)} {
  set end $next_pin
}

set arc [string range $text $start [expr {$end - 1}]]
set shifted ""
while {[regexp -indices {values\(([^)]*)\)} $arc -> inner]} {
  lassign $inner from to
  append shifted [string range $arc 0 [expr {$from - 1}]]
  foreach token [regexp -all -inline {[-0-9.]+|[^-0-9.]+} [string range $arc $from $to]] {
    append shifted [expr {[string is double -strict $token] ? [format %.2f [expr {$token + $delta}]] : $token}]
  }
  set arc [string range $arc [expr {$to + 1}] end]
}
append shifted $arc
if {$shifted eq [string range $text $start [expr {$end - 1}]]} {
  error "the hold arc of $port has no values"
}

set channel [open $model w]
puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $shifted]
close $channel
puts "Hold arc of $port in $model made [format %.0f $delta] ps longer"
