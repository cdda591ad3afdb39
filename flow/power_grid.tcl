add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7, and the bump mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps of each rail every 5.4 um, so that every 7 um channel between register files and every memory holds one of each
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
# M8 and M9 carry nothing but power, so their straps are as dense as the wide-metal spacing of 1 um allows: the south-east corner lies 30 um from the nearest VDD bump
add_pdn_stripe -grid core -layer M8 -width 1.5 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 cuts at the default pitch break the spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memory grids: M5 and M6 straps that reach the supply pins on M4
# the core grid stays a micron clear of the memories, or its V6 cuts and the memory grid's crowd each other under an M7 strap at a memory edge.
# on their south side it stays 0.9 um clear, because at a micron its M5 straps stopped short of the top rail of the row under the memory band, which was then fed only from the channels, every 21.6 to 27 um.
# the register files draw their current through short M4 pins, so their M5 and M6 straps stand twice as dense.
foreach {grid cells pitch} {
    memory {fakeram_256x128 fakeram_256x64} 5.4
    register_file {fakeregfile_64x64} 2.7
} {
    define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE -halo {1.0 0.9 1.0 1.0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 1.0
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 1.0
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}
