# cpe_pair port budgets

# Read the copies' insertion delay, as {early late}, from the clock tree
# arcs of their view
proc view_insertion {clock} {
    set cells [get_lib_cells -quiet */cpe]
    if {![llength $cells]} {
        return {0.0 0.0}
    }
    set library [[lindex $cells 0] liberty_library]
    set channel [open [get_property $library filename]]
    set text [read $channel]
    close $channel

    # Cut out the clock pin's group
    if {![regexp -indices "pin\\(\"?$clock\"?\\)\\s*\\x7b" $text found]} {
        return {0.0 0.0}
    }
    set depth 0
    for {set end [lindex $found 1]} {$end < [string length $text]} {incr end} {
        switch -- [string index $text $end] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} break }
        }
    }
    set group [string range $text [lindex $found 1] $end]

    # Take the rising edge of the min and max clock tree paths
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
        set scale 1000.0
    }
    set insertion {}
    foreach side {min max} {
        if {![regexp "${side}_clock_tree_path;\[^\\x7b\]*cell_rise\\(\[^)\]*\\)\\s*\\x7b\[^\\x7d\]*values\\(\\s*\"(\[^\"\]*)\"" $group match values]} {
            return {0.0 0.0}
        }
        set delays [split [string map {" " ""} $values] ,]
        lappend insertion [expr {$scale * [tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    return $insertion
}

set copy_insertion(clk) [view_insertion clk]
set copy_insertion(hclk) [view_insertion hclk]

# Budget a port group against the registers of the copy it serves. Each
# bound moves by the insertion that leaves the pair no stricter than the
# copy's own sign-off: an input's maximum by the early insertion and its
# minimum by the late one, an output's the other way round.
proc copy_budget {way copy clock max min ports} {
    lassign $::copy_insertion($clock) early late
    if {$way eq "input"} {
        set max [expr {$max + $early}]
        set min [expr {$min + $late}]
    } else {
        set max [expr {$max - $late}]
        set min [expr {$min - $early}]
    }
    set reference [get_pins $copy/$clock]
    set_${way}_delay -clock $clock -reference_pin $reference -max $max $ports
    set_${way}_delay -clock $clock -reference_pin $reference -min $min $ports
}
