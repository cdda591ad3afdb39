foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# worst slack of each interface's inputs and outputs
set interfaces {
    header      {hdr_valid hdr_data[*] hdr_last}           {hdr_ready}
    payload     {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*]} {in_tready}
    output      {out_tready}                               {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tuser[*]}
    completion  {cpl_ready}                                {cpl_valid cpl_data[*]}
    acknowledge {ack_valid ack_id[*]}                      {ack_ready}
    apb         {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
    scan        {scan_in[*]}                               {scan_out[*]}
}
puts [format "%-8s %-5s %-12s %-6s %9s %9s  %s" corner mode interface side setup hold "worst setup path"]
foreach {interface inputs outputs} $interfaces {
    foreach side {input output} names [list $inputs $outputs] {
        set ports [get_ports $names]
        set option [expr {$side eq "input" ? "-from" : "-to"}]
        set slacks {}
        set worst ""
        foreach delay {max min} {
            set paths [find_timing_paths $option $ports -path_delay $delay]
            if {[llength $paths] == 0} {
                error "handoff_budgets: no $delay path $option $interface ${side}s"
            }
            lappend slacks [get_property [lindex $paths 0] slack]
            if {$delay eq "max"} {
                set path [lindex $paths 0]
                set worst "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            }
        }
        puts [format "%-8s %-5s %-12s %-6s %9.1f %9.1f  %s" $::env(CORNER) $::env(MODE) $interface $side {*}$slacks $worst]
    }
}
