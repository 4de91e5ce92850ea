# Reads a layout stage's log and prints the hold buffers that its repairs inserted and kept, as
#   hold repairs: KEPT kept of INSERTED inserted by REPAIRS repairs, TAKEN taken back
# A hold repair that runs inside a setup repair reports its buffers before laypnr decides whether to
# keep that setup repair. When the setup repair is taken back (RSZ-9930), those buffers go with it.

set log_file [lindex $argv 0]
set handle [open $log_file]
set lines [split [read $handle] \n]
close $handle

set kept 0
set inserted 0
set repairs 0
set taken_back 0
set in_setup 0
set pending 0
foreach line $lines {
  if {[string match "*Iter*|*Removed*|*Resized*|*Inserted*" $line]} {
    # SETUP REPAIR TABLE
    set in_setup 1
    set pending 0
  } elseif {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers\.$} $line -> count]} {
    incr inserted $count
    incr repairs
    if {$in_setup} {
      incr pending $count
    } else {
      incr kept $count
    }
  } elseif {[string match *RSZ-0032* $line]} {
    puts stderr "hold repairs: unread repair line in $log_file: $line"
    exit 1
  } elseif {[string match {*RSZ-9930\] The repair is taken back*} $line]} {
    if {!$in_setup} {
      puts stderr "hold repairs: a repair is taken back outside a setup repair in $log_file: $line"
      exit 1
    }
    incr taken_back $pending
    set in_setup 0
    set pending 0
  } elseif {[string match {*LPN-0001\] repair_timing: wall*} $line]} {
    # END OF A REPAIR
    incr kept $pending
    set in_setup 0
    set pending 0
  }
}

if {$in_setup} {
  puts stderr "hold repairs: $log_file ends inside a setup repair"
  exit 1
}
if {$repairs == 0} {
  puts stderr "hold repairs: $log_file has no hold repair report"
  exit 1
}
puts "hold repairs: $kept kept of $inserted inserted by $repairs repairs, $taken_back taken back"
