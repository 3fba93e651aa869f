# ROUTE CHECK
# Reads the final slack report, the router's violation report and the pending list, and fails on every negative
# slack and router violation that no pending row of the level covers. A missing report or an unread line fails.
if {[llength $argv] != 4} {
    puts "usage: tclsh flow/route_check.tcl LEVEL SLACK_REPORT DRC_REPORT PENDING"
    exit 2
}
lassign $argv level slack_report drc_report pending_file

proc read_lines {path} {
    if {[catch {open $path} file]} {
        puts "FAIL route_check: $path cannot be read"
        exit 1
    }
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

# PENDING ROWS
set pending {}
foreach line [read_lines $pending_file] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend pending [lindex [split $line] 0]
}

# A row NAME:CHECK covers every item of the check, and NAME:CHECK:ITEM the items that its patterns match.
proc covered {key} {
    lassign [split $key :] name check item
    foreach row $::pending {
        lassign [split $row :] row_name row_check row_item
        if {![string match $row_name $name] || $row_check ne $check} continue
        if {$row_item eq "" || [string match $row_item $item]} { return $row }
    }
    return ""
}

set failed 0
set items 0
set used {}
proc judge {key failing text} {
    incr ::items
    if {!$failing} {
        puts "PASS $key: $text"
    } elseif {[set row [covered $key]] ne ""} {
        puts "OPEN $key: $text (pending as $row)"
        dict set ::used $row 1
    } else {
        puts "FAIL $key: $text"
        incr ::failed
    }
}

# SLACK
# The flow's constraints time the functional paths and the scan paths in one mode, so a miss counts against the
# functional mode of sign-off. Items take sign-off's corner names, so that one pending row covers both.
set corner_names {slow SS fast FF}
set expected {{slow setup} {slow hold} {fast hold}}
set found {}
foreach line [read_lines $slack_report] {
    if {![regexp {^(\w+)\s+(setup|hold)\s+worst\s+(\S+) ps\s+total\s+(\S+) ps$} $line -> corner check worst total]
            || ![string is double -strict $worst] || ![string is double -strict $total]} {
        puts "FAIL route_check: unread line in $slack_report: $line"
        exit 1
    }
    dict set found [list $corner $check] [list $worst $total]
}
foreach entry $expected {
    lassign $entry corner check
    if {![dict exists $found $entry]} {
        puts "FAIL route_check: $slack_report has no $check slack at the $corner corner"
        exit 1
    }
    lassign [dict get $found $entry] worst total
    set item $check/func/[dict get $corner_names $corner]
    judge "$level:slack:$item" [expr {$worst < 0}] "worst $worst ps, total $total ps"
}

# ROUTER VIOLATIONS
# The report holds one block a violation: its type, its sources, then its box and layer.
set violations {}
set type ""
foreach line [read_lines $drc_report] {
    if {[regexp {^violation type: (.+)$} $line -> type]} continue
    if {[regexp {^\s+srcs:} $line] || [string trim $line] eq ""} continue
    if {$type ne "" && [regexp {^\s+bbox = .* on Layer (\S+)$} $line -> layer]} {
        dict incr violations "[string map {{ } {}} $type]/$layer"
        set type ""
        continue
    }
    puts "FAIL route_check: unread line in $drc_report: $line"
    exit 1
}
if {![dict size $violations]} {
    judge "$level:routing:rules" 0 "no violation"
}
dict for {rule count} $violations {
    judge "$level:routing:rules/$rule" 1 "$count violations"
}

# A row of these checks that covers nothing here is only noted, because sign-off's own timing may still miss.
foreach row $pending {
    lassign [split $row :] row_name row_check
    if {[string match $row_name $level] && $row_check in {slack routing} && ![dict exists $used $row]} {
        puts "note: nothing in these reports fails under the pending row $row"
    }
}

if {$failed} {
    puts "FAIL route_check: $failed of $items items fail"
    exit 1
}
puts "PASS route_check: $items items pass or are pending"
