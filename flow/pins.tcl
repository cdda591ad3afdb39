# every signal pin at its place in release 1.2, so that each speed grade drops into the tile in its place
# the places come from the committed reference that the hand-off check compares the abstract against
set reference [file join $::env(DESIGN_DIR) .. handoff tunny_aead.1.2.pins.toml]
set channel [open $reference]
set placed 0
while {[gets $channel line] >= 0} {
    if {![regexp {^"([^"]+)" = \{ direction = "[A-Z]+", use = "SIGNAL", shapes = \[\["(M[0-9])", ([-0-9.]+), ([-0-9.]+), ([-0-9.]+), ([-0-9.]+)\]\] \}$} \
            $line -> name layer x1 y1 x2 y2]} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    incr placed
}
close $channel

set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$placed != $signals} {
    utl::error FLW 907 "$placed of $signals signal pins found in $reference"
}
utl::info FLW 908 "signal pins at release 1.2's places: $placed"
