set spef_file $::env(SPEF)

# design from the DEF, with the corner's libraries for the resistance unit of set_layer_rc
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_def $::env(DEF)

# extraction as sign-off extracts, with the flow's via resistances
# the platform's rules hold a single model, so every corner takes model 0
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
file delete $spef_file
write_spef $spef_file

# nets and total capacitance of the file as written
set extracted_nets 0
set total 0.0
set unit ""
if {[file exists $spef_file]} {
    set channel [open $spef_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
            set units {PF 1.0 FF 1e-3}
            if {![dict exists $units [string toupper $name]]} {
                close $channel
                puts "extract: $spef_file gives capacitance in $name"
                puts "extract: FAIL"
                exit 1
            }
            set unit $name
            set factor [expr {[dict get $units [string toupper $name]] * $scale}]
        } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> capacitance]} {
            if {$unit eq ""} {
                close $channel
                puts "extract: $spef_file gives a net before its capacitance unit"
                puts "extract: FAIL"
                exit 1
            }
            incr extracted_nets
            set total [expr {$total + $capacitance * $factor}]
        }
    }
    close $channel
}
if {$extracted_nets == 0} {
    puts "extract: the layout gives no extracted nets in $spef_file"
    puts "extract: FAIL"
    exit 1
}
puts [format "extract: %s, %d nets, %.2f pF of wire capacitance" $spef_file $extracted_nets $total]
