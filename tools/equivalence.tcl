# netlist of a flow stage
read_db $::env(DESIGN_DB)
set top [[ord::get_db_block] getName]

# cells that stand for a register of another name, as the spare flops of a metal-only revision do
if {[info exists ::env(RENAMED_CELLS)] && $::env(RENAMED_CELLS) ne ""} {
    set channel [open $::env(RENAMED_CELLS)]
    set renamed 0
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 2} {
            error "equivalence: cannot read this line of $::env(RENAMED_CELLS): $line"
        }
        lassign $line old new
        set inst [[ord::get_db_block] findInst $old]
        if {$inst eq "NULL" || $inst eq ""} {
            error "equivalence: no cell $old in $::env(DESIGN_DB)"
        }
        $inst rename $new
        incr renamed
    }
    close $channel
    if {$renamed == 0} {
        error "equivalence: $::env(RENAMED_CELLS) names no cell"
    }
    puts "equivalence: $renamed cells take the names of $::env(RENAMED_CELLS)"
}

# cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel

# the scan outputs are tied low in the RTL, so each leaves the port list and becomes a plain wire.
if {![regexp -indices "module $top \\((\[^;\]*)\\);" $text -> list]} {
    error "equivalence: no header of module $top in $::env(NETLIST)"
}
set ports {}
foreach port [split [string range $text {*}$list] ,] {
    set port [string trim $port]
    if {$port ni $::env(REMOVED_PORTS)} {
        lappend ports $port
    }
}
set text [string replace $text {*}$list [join $ports ",\n    "]]

foreach port $::env(REMOVED_PORTS) {
    set pattern "\n output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;"
    if {![regexp -indices $pattern $text declaration range]} {
        error "equivalence: no output $port in $::env(NETLIST)"
    }
    set width [expr {[lindex $range 0] < 0 ? "" : [string range $text {*}$range]}]
    set text [string replace $text {*}$declaration "\n wire $width$port;"]
}

set channel [open $::env(COMPARED_NETLIST) w]
puts -nonewline $channel $text
close $channel
puts "equivalence: wrote $::env(COMPARED_NETLIST) without [join $::env(REMOVED_PORTS) {, }]"
