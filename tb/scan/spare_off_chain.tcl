# Takes spare cluster 0's flop off its scan chain in a copy of a placed DEF:
# whatever its scan output drove, the chain's next stage or the scan output
# port, now hangs on the net of its scan input, and its scan input takes the
# cluster's low tie. Every scan check must then find a scan flop on no chain.
source flow/common/cells.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set flop [$block findInst spare_0_flop]
if {$flop eq "NULL"} {
  error "spare_off_chain: no spare_0_flop in $::env(CHECK_DEF)"
}
set input [[$flop findITerm SI] getNet]
set output [[$flop findITerm QN] getNet]
set tie [$block findNet spare_0_lo]
if {$input eq "NULL" || $output eq "NULL" || $tie eq "NULL"} {
  error "spare_off_chain: spare_0_flop is on no chain, or its cluster has no low tie"
}
set moved 0
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
    incr moved
  }
}
foreach bterm [$output getBTerms] {
  $bterm disconnect
  $bterm connect $input
  incr moved
}
[$flop findITerm SI] disconnect
$tie setDoNotTouch 0
[$flop findITerm SI] connect $tie
puts "spare_off_chain: spare_0_flop off its chain, $moved loads of [$output getName] moved to [$input getName]"
write_def $::env(BAD_DEF)
