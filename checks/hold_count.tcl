set database $::env(HOLD_COUNT_DATABASE)
set parasitics $::env(HOLD_COUNT_PARASITICS)
set report_file $::env(HOLD_COUNT_REPORT)
set endpoint_file $::env(HOLD_COUNT_ENDPOINTS)
set hold_pattern {^hold[0-9]+$}
set repair_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1.0}]

proc fail {text} {
    puts "FAIL hold_count: $text"
    exit 1
}

# DESIGN
# Both corners are loaded as in the flow, so that the port budgets take the same reference registers. Every
# figure below is at the fast corner, where the repair had most to do.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
if {![file readable $database]} { fail "$database cannot be read" }
if {[catch {read_db $database} message]} { fail "$database cannot be read: $message" }
set block [ord::get_db_block]

# HOLD CELLS
# The repair names every buffer that it inserts for hold by this pattern, and later steps keep the names.
set hold_cells [lsort -dictionary [lsearch -all -inline -regexp \
    [lmap cell [get_cells -quiet hold*] { get_full_name $cell }] $hold_pattern]]
if {![llength $hold_cells]} { fail "$database holds no cells named by $hold_pattern" }

# Earlier stages' DEF files tell which stage inserted each cell. A cell in none of them came later.
set stage_of {}
set stages {}
if {[info exists ::env(HOLD_COUNT_STAGES)]} {
    foreach def $::env(HOLD_COUNT_STAGES) {
        if {![file readable $def]} { fail "$def cannot be read" }
        set stage [lindex [split [file rootname [file tail $def]] _] end]
        lappend stages $stage
        set channel [open $def]
        foreach {- name} [regexp -all -inline -line {^\s*- (hold[0-9]+) } [read $channel]] {
            if {![dict exists $stage_of $name]} { dict set stage_of $name $stage }
        }
        close $channel
    }
}
lappend stages later

set inserted ""
if {[info exists ::env(HOLD_COUNT_LOGS)] && $::env(HOLD_COUNT_LOGS) ne ""} {
    set inserted 0
    foreach log [glob -nocomplain -directory $::env(HOLD_COUNT_LOGS) 2_*.log 3_*.log 4_*.log 5_*.log] {
        set channel [open $log]
        foreach {- count} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] { incr inserted $count }
        close $channel
    }
}

# TIMING
# The constraints that the flow wrote beside the database keep the port budgets' reference registers of the
# clock tree stage, where the repair chose them. Sourcing our own constraints instead chooses them again on
# this layout.
set constraints $::env(HOLD_COUNT_SDC)
if {![file readable $constraints]} { fail "$constraints cannot be read" }
set ::clock_tree_built 1
source $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HSCE_ROOT)/flow/final_layers.tcl
set_propagated_clock [all_clocks]
if {$parasitics eq ""} {
    estimate_parasitics -placement
} else {
    if {![file readable $parasitics]} { fail "$parasitics cannot be read" }
    foreach corner {slow fast} { read_spef -corner $corner $parasitics }
}
set worst_hold {}
foreach corner {slow fast} { lappend worst_hold $corner [expr {[worst_slack -corner $corner -min] * 1.0}] }

# ENDPOINT CLASSES
proc is_macro {cell} {
    [[$::block findInst [get_full_name $cell]] getMaster] isBlock
}

proc endpoint_class {pin} {
    if {[get_property $pin is_port]} { return "output port" }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin name]
    if {[is_macro $cell]} {
        if {[string match *addr* $name]} {
            set kind address
        } elseif {[regexp {^(wd_in|wdata_in)} $name]} {
            set kind data
        } else {
            set kind control
        }
        return "$master $kind"
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $name in {D SI}} { return "register $name" }
    return "other"
}

proc source_class {path_end} {
    set start [$path_end startpoint]
    if {[get_property $start is_port]} { return port }
    if {[is_macro [get_cells -of_objects $start]]} { return macro }
    return register
}

# Early and late clock arrival at a clocked pin at the fast corner.
proc clock_arrival {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::arrivals $name]} { return [dict get $::arrivals $name] }
    sta::with_output_to_variable text { report_arrival -scene fast $pin }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "$name has no rising clock arrival at the fast corner"
    }
    dict set ::arrivals $name [list $early $late]
    return [list $early $late]
}
set arrivals {}

proc clock_pin {cell} {
    lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0
}

# FORWARD FROM EACH HOLD CELL
# Pins are kept as objects, because their names hold brackets that a query would read as a pattern.
set buffer_ends {}
set ends {}
set end_pins {}
foreach name $hold_cells {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set reached {}
    foreach pin [get_fanout -from $output -flat -endpoints_only] {
        set pin_name [get_full_name $pin]
        lappend reached $pin_name
        if {![dict exists $ends $pin_name]} {
            dict set ends $pin_name [dict create class [endpoint_class $pin] reaching 0]
            dict set end_pins $pin_name $pin
        }
        dict set ends $pin_name reaching [expr {[dict get $ends $pin_name reaching] + 1}]
    }
    dict set buffer_ends $name $reached
}

# WORST HOLD PATH OF EACH ENDPOINT
# Skew is the capture clock less the launch clock, with the common part taken out. The data delay runs from the
# launch clock to the endpoint, less the delay of the hold cells on the path. Taking that delay off the slack too
# estimates where the endpoint stood before repair. Wires and loads that the cells changed are left as they are,
# so that estimate is rough.
set served {}
foreach pin_name [dict keys $ends] {
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -to [dict get $end_pins $pin_name] \
        -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        dict set ends $pin_name timed 0
        continue
    }
    set points [$path_end points]
    set source [source_class $path_end]
    if {$source eq "port"} {
        set launch [expr {[[lindex $points 0] arrival] * 1e12}]
    } else {
        set launch [lindex [clock_arrival [clock_pin [get_cells -of_objects [$path_end startpoint]]]] 0]
    }
    set capture [expr {([$path_end target_clk_arrival] + [$path_end crpr]) * 1e12}]
    set hold_time [expr {[$path_end margin] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]

    set on_path {}
    set buffer_delay 0.0
    set logic 0
    set previous ""
    set start_cell [get_full_name [get_cells -quiet -of_objects [$path_end startpoint]]]
    foreach point $points {
        set pin [$point pin]
        set time [expr {[$point arrival] * 1e12}]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[regexp $hold_pattern $cell]} {
                lappend on_path $cell
                set buffer_delay [expr {$buffer_delay + $time - $previous}]
                dict lappend served $cell $pin_name
            } elseif {$cell ne $start_cell} {
                incr logic
            }
        }
        set previous $time
    }

    set slack [expr {$arrival - $required}]
    dict set ends $pin_name [dict merge [dict get $ends $pin_name] [dict create timed 1 source $source \
        start [get_full_name [$path_end startpoint]] skew [expr {$capture - $launch}] hold_time $hold_time \
        uncertainty [expr {$required - $capture - $hold_time}] delay [expr {$arrival - $launch - $buffer_delay}] \
        buffer_delay $buffer_delay on_path [llength $on_path] path_cells $on_path logic $logic slack $slack \
        slack_before [expr {$slack - $buffer_delay}]]]
}

# BUFFER CLASSES
# A hold cell is classed by the endpoints whose worst path it lies on, and a cell on no worst path by all the
# endpoints that it reaches. A cell whose endpoints fall in more than one class is counted once, under the
# classes joined by a plus.
set buffer_class {}
set reach_class {}
set no_endpoint 0
dict for {name reached} $buffer_ends {
    dict lappend reach_class [join [lsort -unique [lmap pin_name $reached { dict get $ends $pin_name class }]] " + "] $name
    if {[dict exists $served $name]} {
        set classes [lsort -unique [lmap pin_name [dict get $served $name] { dict get $ends $pin_name class }]]
        set label [join $classes " + "]
    } elseif {[llength $reached]} {
        set classes [lsort -unique [lmap pin_name $reached { dict get $ends $pin_name class }]]
        set label "[join $classes " + "], on no worst path"
    } else {
        incr no_endpoint
        set label "no endpoint"
    }
    dict lappend buffer_class $label $name
}

proc median {values} {
    if {![llength $values]} { return "" }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc figure {value {digits 1}} {
    if {$value eq ""} { return "-" }
    format "%.${digits}f" $value
}

# CLASS TABLE
# Endpoints count where a hold cell lies on their worst path. A class whose worst paths start at more than one
# kind of source gets a row for each kind below it.
set lines {}
set source_rows {}
lappend lines "Hold cells in [file tail $database]: [llength $hold_cells][expr {$inserted eq "" ? "" : ", inserted by the stage logs: $inserted"}]"
lappend lines "Constraints [file tail $constraints], parasitics [expr {$parasitics eq "" ? "estimated from the placement" : [file tail $parasitics]}]"
lappend lines [format "Worst hold, slow %.1f ps, fast %.1f ps; repair margin %.0f ps" \
    [dict get $worst_hold slow] [dict get $worst_hold fast] $repair_margin]
lappend lines ""
lappend lines "Hold cells by the endpoints that they serve, fast corner. Medians over the endpoints (ps)."
lappend lines [format "%-36s %6s %6s %6s %7s %6s %6s %6s %6s %7s %7s %6s %6s %7s" class cells ends "cells/" \
    "onpath" skew "lib" "delay" "cells'" "worst" "before" "before" "before" "reached"]
lappend lines [format "%-36s %6s %6s %6s %7s %6s %6s %6s %6s %7s %7s %6s %6s %7s" "" "" "" end "med/max" "" \
    hold "w/o" delay slack "(est.)" "<0" "<[format %.0f $repair_margin]" only]

set class_rows {}
set reached_only {}
dict for {pin_name data} $ends {
    if {![dict get $data timed] || [dict get $data on_path] == 0} {
        dict incr reached_only [dict get $data class]
        continue
    }
    dict lappend class_rows [dict get $data class] $pin_name
    dict lappend source_rows [dict get $data class] [dict get $data source]
}
# Rows below a class give the hold cells found on their endpoints' worst paths, which other rows can share.
proc class_line {label members buffers reached} {
    if {$buffers eq ""} {
        set found {}
        foreach pin_name $members {
            foreach cell [dict get $::ends $pin_name path_cells] { dict set found $cell 1 }
        }
        set buffers [dict size $found]
    }
    set column {}
    foreach key {on_path skew hold_time delay buffer_delay slack_before} {
        dict set column $key [median [lmap pin_name $members { dict get $::ends $pin_name $key }]]
    }
    set below_zero 0
    set below_margin 0
    foreach pin_name $members {
        set before [dict get $::ends $pin_name slack_before]
        if {$before < 0} { incr below_zero } elseif {$before < $::repair_margin} { incr below_margin }
    }
    set most [tcl::mathfunc::max {*}[lmap pin_name $members { dict get $::ends $pin_name on_path }]]
    set worst [tcl::mathfunc::min {*}[lmap pin_name $members { dict get $::ends $pin_name slack }]]
    format "%-36s %6s %6d %6s %7s %6s %6s %6s %6s %7s %7s %6d %6d %7s" $label $buffers [llength $members] \
        [figure [expr {double($buffers) / [llength $members]}] 2] \
        "[figure [dict get $column on_path] 0]/$most" [figure [dict get $column skew]] \
        [figure [dict get $column hold_time]] [figure [dict get $column delay]] \
        [figure [dict get $column buffer_delay]] [figure $worst] [figure [dict get $column slack_before]] \
        $below_zero $below_margin $reached
}
set total_buffers 0
set total_ends 0
foreach class [lsort [dict keys $class_rows]] {
    set members [dict get $class_rows $class]
    set buffers [expr {[dict exists $buffer_class $class] ? [llength [dict get $buffer_class $class]] : 0}]
    set reached [expr {[dict exists $reached_only $class] ? [dict get $reached_only $class] : 0}]
    incr total_buffers $buffers
    incr total_ends [llength $members]
    lappend lines [class_line $class $members $buffers $reached]
    set sources [lsort -unique [dict get $source_rows $class]]
    if {[llength $sources] < 2} continue
    foreach source $sources {
        set part [lmap pin_name $members { expr {[dict get $ends $pin_name source] eq $source ? $pin_name : [continue]} }]
        lappend lines [class_line "  from $source" $part "" ""]
    }
}
foreach class [lsort [dict keys $reached_only]] {
    if {![dict exists $class_rows $class]} {
        lappend lines [format "%-36s %6s %6d %6s %7s %6s %6s %6s %6s %7s %7s %6s %6s %7d" $class 0 0 "" "" "" "" "" "" \
            "" "" "" "" [dict get $reached_only $class]]
    }
}
lappend lines ""
lappend lines "Hold cells that serve more than one class, or lie on no worst path"
foreach class [lsort [dict keys $buffer_class]] {
    if {[dict exists $class_rows $class]} continue
    set count [llength [dict get $buffer_class $class]]
    incr total_buffers $count
    lappend lines [format "  %-70s %6d" $class $count]
}
lappend lines [format "%-72s %6d" "All hold cells" $total_buffers]
lappend lines [format "%-72s %6d" "Endpoints with a hold cell on their worst path" $total_ends]
set untimed [llength [lmap pin_name [dict keys $ends] { expr {[dict get $ends $pin_name timed] ? [continue] : $pin_name} }]]
lappend lines [format "%-72s %6d" "Endpoints reached without a hold check at the fast corner" $untimed]

# STAGES AND REACH
# Every endpoint that a cell reaches is delayed by it, whether or not the cell was put there for it, which is
# how run records before this script counted.
if {[dict size $stage_of]} {
    lappend lines ""
    lappend lines "Hold cells by class and by the stage that inserted them"
    lappend lines [format "%-72s %s" "" [join [lmap stage $stages { format %6s $stage }] " "]]
    foreach class [lsort [dict keys $buffer_class]] {
        set counts {}
        foreach name [dict get $buffer_class $class] {
            dict incr counts [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "later"}]
        }
        lappend lines [format "  %-70s %s" $class [join [lmap stage $stages {
            format %6d [expr {[dict exists $counts $stage] ? [dict get $counts $stage] : 0}] }] " "]]
    }
}
lappend lines ""
lappend lines "Hold cells by all the endpoints that they reach"
foreach class [lsort [dict keys $reach_class]] {
    lappend lines [format "  %-70s %6d" [expr {$class eq "" ? "no endpoint" : $class}] [llength [dict get $reach_class $class]]]
}
lappend lines ""

# SCAN INPUTS
# A scan input fed straight from the previous flop of its chain has no logic on its worst path. The link is
# sorted by where the two flops are clocked: the same leaf, the same clock gate, or different gates.
proc clock_gate {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc instance_of {pin_name} {
    $::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

set direct 0
set scan_ends 0
set links {}
foreach pin_name [dict keys $ends] {
    set data [dict get $ends $pin_name]
    if {[dict get $data class] ne "register SI" || ![dict get $data timed] || ![dict get $data on_path]} continue
    incr scan_ends
    if {[dict get $data source] ne "register" || [dict get $data logic] != 0} continue
    incr direct
    set end_net [[[instance_of $pin_name] findITerm CLK] getNet]
    set start_net [[[instance_of [dict get $data start]] findITerm CLK] getNet]
    if {[$end_net getName] eq [$start_net getName]} {
        set link "same leaf"
    } elseif {[clock_gate $end_net] eq [clock_gate $start_net]} {
        set link "same clock gate"
    } else {
        set link "other clock gates"
    }
    dict lappend links $link $pin_name
}
lappend lines [format "%-72s %6d" "Served scan inputs fed straight from a flop, of $scan_ends" $direct]
lappend lines "By where the flop before it in the chain is clocked"
foreach link {"same leaf" "same clock gate" "other clock gates"} {
    if {![dict exists $links $link]} continue
    lappend lines [class_line "  $link" [dict get $links $link] "" ""]
}

# MACRO CLOCKS
# Each macro that hold cells reach, with its clock pins against the registers that launch into its address,
# data and enable pins, midway between early and late arrival, as the clock tree stage judges them. The path
# skew and the hold cells' delay are medians over the macro's served pins.
lappend lines ""
lappend lines "Macro clock pins against their launching registers at the fast corner (ps)"
lappend lines [format "%-58s %-19s %5s %5s %7s %7s %6s %6s %6s" "clock pin" macro cells ends launch clock late \
    skew "cells'"]
set macro_rows {}
set macro_cells {}
dict for {pin_name pin} $end_pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![is_macro $cell]} continue
    dict lappend macro_rows [get_full_name $cell] $pin_name
    dict set macro_cells [get_full_name $cell] $cell
}

# A hold cell belongs to a macro when every endpoint that it reaches is on that macro.
set macro_buffers {}
dict for {name reached} $buffer_ends {
    set owners [lsort -unique [lmap pin_name $reached { string range $pin_name 0 [expr {[string last / $pin_name] - 1}] }]]
    if {[llength $owners] == 1 && [dict exists $macro_cells [lindex $owners 0]]} { dict incr macro_buffers [lindex $owners 0] }
}

set macro_lateness {}
set macro_pins {}
foreach macro [lsort -dictionary [dict keys $macro_rows]] {
    set cell [dict get $macro_cells $macro]
    set data_pins {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
        } elseif {[get_nets -quiet -of_objects $pin] ne ""} {
            lappend data_pins $pin
        }
    }
    set launching {}
    foreach start [get_fanin -to $data_pins -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        set start_cell [get_cells -of_objects $start]
        if {[is_macro $start_cell]} continue
        lassign [clock_arrival [clock_pin $start_cell]] early late
        dict set launching [get_full_name $start_cell] [expr {($early + $late) / 2.0}]
    }
    if {![dict size $launching]} { fail "$macro has no launching register" }
    set launch [expr {[tcl::mathop::+ {*}[dict values $launching]] / [dict size $launching]}]
    set members [dict get $macro_rows $macro]
    set timed [lmap pin_name $members {
        expr {[dict get $ends $pin_name timed] && [dict get $ends $pin_name on_path] ? $pin_name : [continue]} }]
    set buffers [expr {[dict exists $macro_buffers $macro] ? [dict get $macro_buffers $macro] : 0}]
    dict update macro_pins [get_property $cell ref_name] counts {
        dict incr counts inputs [llength $data_pins]
        dict incr counts served [llength $timed]
        dict incr counts cells $buffers
    }
    foreach pin $clock_pins {
        lassign [clock_arrival $pin] early late
        set clock [expr {($early + $late) / 2.0}]
        dict lappend macro_lateness [get_property $cell ref_name] [expr {$clock - $launch}]
        lappend lines [format "%-58s %-19s %5d %5d %7.1f %7.1f %+6.1f %6s %6s" [get_full_name $pin] \
            [get_property $cell ref_name] $buffers [llength $timed] $launch $clock [expr {$clock - $launch}] \
            [figure [median [lmap pin_name $timed { dict get $ends $pin_name skew }]]] \
            [figure [median [lmap pin_name $timed { dict get $ends $pin_name buffer_delay }]]]]
    }
}
lappend lines ""
dict for {type values} $macro_lateness {
    lappend lines [format "%-20s %2d clock pins, late by %+.1f to %+.1f ps, median %+.1f ps" $type [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [median $values]]
    lappend lines [format "%-20s %4d connected inputs on these macros, %4d served, %4d hold cells of their own" "" \
        {*}[lmap key {inputs served cells} { dict get $macro_pins $type $key }]]
}

# OUTPUT
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set channel [open $endpoint_file w]
puts $channel [join {endpoint class source start reaching on_path logic skew hold_time uncertainty delay buffer_delay slack slack_before} \t]
foreach pin_name [lsort -dictionary [dict keys $ends]] {
    set data [dict get $ends $pin_name]
    set row [list $pin_name [dict get $data class]]
    if {[dict get $data timed]} {
        lappend row [dict get $data source] [dict get $data start] [dict get $data reaching] [dict get $data on_path] \
            [dict get $data logic]
        foreach key {skew hold_time uncertainty delay buffer_delay slack slack_before} {
            lappend row [format %.2f [dict get $data $key]]
        }
    } else {
        lappend row untimed - [dict get $data reaching]
    }
    puts $channel [join $row \t]
}
close $channel

if {$no_endpoint} { fail "$no_endpoint hold cells reach no endpoint" }
puts "PASS hold_count: [llength $hold_cells] hold cells, [dict size $ends] endpoints"
