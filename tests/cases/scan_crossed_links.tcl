# Broken chain for the scan shift check, sourced with the partition's DEF loaded

set block [ord::get_db_block]
set listing [open [file dirname $::env(NETLIST_DEF)]/scan_chains.txt]
set members {}
while {[gets $listing line] >= 0} {
    if {[regexp {^1 (.+)$} $line -> name]} { lappend members $name }
}
close $listing

set first [$block findInst [lindex $members 100]]
set second [$block findInst [lindex $members 1100]]
if {$first eq "NULL" || $second eq "NULL"} { error "crossed links: chain 1 has too few flops" }

# Flops 100 and 1100 trade their scan inputs. The chain then runs 1,200 flops, and the
# 1,000 between them close a loop of their own.
set first_input [$first findITerm SCD]
set second_input [$second findITerm SCD]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "crossed links: [$first getName] and [$second getName]"
