read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_procs.tcl]

set file [open $::env(ECO_BASE) w]
dict for {name entry} [base_table] {
    puts $file [list $name {*}$entry]
}
close $file
puts "base table: [llength [$block getInsts]] cells of $::env(ECO_START_DB)"
