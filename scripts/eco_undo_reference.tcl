read_db $::env(ODB_IN)
set block [ord::get_db_block]

# LOGGED SLEW SWAPS
set log [open $::env(ECO_LOG)]
set count 0
while {[gets $log line] >= 0} {
  if {![regexp {FLW-0979\] ECO swapped (.+): (\S+) (\S+) for (\S+)$} $line -> name from to pin]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "Logged swap of $name, which the database does not hold."
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::error FLW 991 "$name is a [[$inst getMaster] getName], not the logged $from."
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    utl::error FLW 992 "No master $to for $name."
  }
  $inst swapMaster $master
  puts "ECO UNDO reference: $name $from to $to, for $pin"
  incr count
}
close $log

puts "ECO UNDO reference: $count logged slew swaps applied to $::env(ODB_IN)"
write_db $::env(ODB_OUT)
