# ---------------------------------------------------------------------------
# drain_irq_cut_irq_term.tcl  Deliberate test bug in the ECO's database
# ---------------------------------------------------------------------------
# The registered interrupt's D pin goes back to its released net, which cuts
# the ECO's drained term out of cfg_irq. Equivalence must fail on it.

set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]

set flop [$block findInst {u_register_file/irq$_SDFF_PP0_}]
set term [$block findInst u_register_file/drain_irq_irq_term]
if {$flop eq "NULL" || $term eq "NULL"} { error "fault: no ECO term on the registered interrupt in $database" }

set released [[$term findITerm B] getNet]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $released
puts "fault: [$flop getName]/D reconnected to [$released getName]"

write_db $database
