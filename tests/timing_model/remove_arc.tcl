# Copy of a Liberty view without the timing group of one type on one pin

lassign $argv source pin type target

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "pin(\"$pin\") \{" $text]
if {$start < 0} {
  error "$source has no pin $pin"
}
set found [string first "timing_type : $type;" $text $start]
set group [string last "timing() \{" $text $found]
set next_pin [string first "pin(" $text [expr {$start + 1}]]
if {$found < 0 || $group < $start || ($next_pin >= 0 && $found > $next_pin)} {
  error "$source: pin $pin has no $type arc"
}

# The group ends at its matching brace
set depth 0
for {set index [string first "\{" $text $group]} {$index < [string length $text]} {incr index} {
  switch -- [string index $text $index] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
set channel [open $target w]
puts -nonewline $channel [string replace $text $group $index]
close $channel
puts "$target: $type arc of $pin taken out"
