# setup repair at placement
# with ideal clocks the placed misses sit on single weak drivers (x1 scan flops, long control nets),
# which sizing and buffering mend here at no cost to the tree; the repair after the tree then starts near zero.
repair_timing_helper -setup -skip_last_gasp -setup_margin 20
report_worst_slack -max
report_tns

# scan enable fanout
# the placement's repair buffers scan_en for slew alone and can leave a net on 90 or more enable pins,
# so every net of its tree above 64 loads is split into groups of nearby loads, each behind a buffer of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_limit 64
set split 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                lappend next [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
        if {[llength $loads] <= $scan_enable_limit} continue
        set enables {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SE"} {
                lassign [lrange [$iterm getAvgXY] 1 2] x y
                lappend enables [list $iterm $x $y]
            }
        }
        set groups [expr {int(ceil(double([llength $enables]) / 48))}]
        set per_group [expr {int(ceil(double([llength $enables]) / $groups))}]
        set enables [lsort -real -index 1 $enables]
        for {set start 0} {$start < [llength $enables]} {incr start $per_group} {
            set group [lrange $enables $start [expr {$start + $per_group - 1}]]
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $group {
                lassign $entry iterm x y
                lappend pins [get_pins [[$iterm getInst] getName]/SE]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $group]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
                -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
                -buffer_name scan_enable_split -net_name scan_enable_split
            incr split
        }
    }
    set frontier $next
}
utl::info FLW 905 "scan enable nets split behind $split buffers"

# reset ports
# each port must reach its logic through a buffer, and the placement's port buffering left presetn without one
foreach port {rst_n presetn} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    set direct 0
    foreach iterm [$net getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master]} {
            set direct 1
        }
    }
    if {!$direct} continue
    set box [lindex [[$block findBTerm $port] getBPins] 0]
    set bbox [$box getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox yMax]) / $dbu + 1.0}]] \
        -buffer_name reset_input -net_name reset_input
    utl::info FLW 906 "buffer on port $port"
}
