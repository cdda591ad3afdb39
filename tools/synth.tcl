# output folder, SDC and RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top tunny_aead
file mkdir $out_dir

set threads 8
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# libraries at the slow corner, LVT first so that it gives the units and leads the mapping
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$memory.lib
}

# cells kept out of the netlist
# flops stay LVT so that each has a scan twin of its own drive. DFFHQx4 and the reset flop have none.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
foreach gate {ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
    lappend barred ${gate}_ASAP7*
}
lappend barred ICGx1_ASAP7_75t_SL
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written, each storing the value of the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates: the instantiated ones stay, more are inferred from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir $::env(SIGNOFF_HOME) $sdc_file
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results
report_design_area
report_cell_usage -flat
write_netlist $out_dir/$top.v
