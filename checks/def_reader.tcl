# DEF AND NETLIST READING
# Only what the checks need is kept. A statement of a section that is read and does not parse is an error, so a
# check never passes on a file that it did not understand.

proc fail_read {file text} {
    error "$file: $text"
}

# The statements of one section, each as one line without its closing semicolon.
proc def_statements {text section file} {
    set start [string first "\n$section " $text]
    if {$start < 0} { return {} }
    set stop [string first "\nEND $section" $text $start]
    if {$stop < 0} { fail_read $file "section $section has no end" }
    set body [string range $text [string first "\n" $text [expr {$start + 1}]] $stop]
    set statements {}
    foreach statement [split $body ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement ne ""} { lappend statements $statement }
    }
    return $statements
}

proc read_def {file} {
    if {![file readable $file]} { fail_read $file "cannot be read" }
    set channel [open $file]
    set text [read $channel]
    close $channel

    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail_read $file "no UNITS line" }
    if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x1 y1 x2 y2]} {
        fail_read $file "no rectangular DIEAREA"
    }
    set def [dict create file $file units $units die [list $x1 $y1 $x2 $y2] rows {} components {} pins {} \
        blockages {} nets {} wires {}]

    foreach line [split $text \n] {
        if {![string match "ROW *" $line]} continue
        if {![regexp {^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;} $line \
                -> name site x y orient columns lines step_x step_y]} {
            fail_read $file "unparsed row: $line"
        }
        dict lappend def rows [list $x $y [expr {$x + $columns * $step_x}]]
    }

    set components {}
    foreach statement [def_statements $text COMPONENTS $file] {
        if {![regexp {^- (\S+) (\S+)(.*)$} $statement -> name master rest]} {
            fail_read $file "unparsed component: $statement"
        }
        set status UNPLACED
        set x ""; set y ""; set orient ""
        if {[regexp {\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $rest -> status x y orient]} {
        } elseif {![regexp {\+ UNPLACED} $rest] && [regexp {\+ (PLACED|FIXED|FIRM|COVER)} $rest]} {
            fail_read $file "unparsed placement of $name: $statement"
        }
        dict set components $name [list $master $status $x $y $orient]
    }
    dict set def components $components

    set pins {}
    foreach statement [def_statements $text PINS $file] {
        if {![regexp {^- (\S+) (.*)$} $statement -> name rest]} { fail_read $file "unparsed pin: $statement" }
        if {[regexp {\+ SPECIAL} $rest]} continue
        set layer ""; set x ""; set y ""; set direction ""
        regexp {\+ LAYER (\S+)} $rest -> layer
        regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)} $rest -> x y
        regexp {\+ DIRECTION (\S+)} $rest -> direction
        dict set pins $name [list $layer $x $y $direction]
    }
    dict set def pins $pins

    set blockages {}
    foreach statement [def_statements $text BLOCKAGES $file] {
        if {[regexp {^- LAYER (\S+)(?: \+ \S+(?: \S+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $statement \
                -> layer x1 y1 x2 y2]} {
            lappend blockages [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^- PLACEMENT(?: \+ \S+(?: \S+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $statement \
                -> x1 y1 x2 y2]} {
            lappend blockages [list PLACEMENT $x1 $y1 $x2 $y2]
        } else {
            fail_read $file "unparsed blockage: $statement"
        }
    }
    dict set def blockages $blockages

    # Each net keeps its connections and the layers its wires use.
    set nets {}
    set wires {}
    foreach statement [def_statements $text NETS $file] {
        if {![regexp {^- (\S+)(.*)$} $statement -> name rest]} { fail_read $file "unparsed net: $statement" }
        set plus [string first " + " $rest]
        set head [expr {$plus < 0 ? $rest : [string range $rest 0 $plus]}]
        set connections {}
        foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
            lappend connections $inst $pin
        }
        if {[string trim [regsub -all {\( \S+ \S+ \)} $head ""]] ne ""} {
            fail_read $file "unparsed connections of net $name"
        }
        dict set nets $name $connections
        if {$plus >= 0} {
            foreach {- layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) (M\d+|Pad)} [string range $rest $plus end]] {
                dict set wires $layer 1
            }
        }
    }
    dict set def nets $nets
    dict set def wires [dict keys $wires]
    return $def
}

# Cell instances of a flat Verilog netlist, as a dict of name to master.
proc read_netlist_cells {file} {
    if {![file readable $file]} { fail_read $file "cannot be read" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells {}
    foreach {- master name} [regexp -all -line -inline {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        if {$master in {module input output inout wire assign}} continue
        dict set cells $name $master
    }
    if {![regexp {\mmodule\M} $text]} { fail_read $file "holds no module" }
    return $cells
}

# Physical-only cells, which count as no logic.
proc is_physical {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} $master
}

# Cell sizes in um from LEF files, as a dict of master to width and height.
proc read_lef_sizes {files} {
    set sizes {}
    foreach file $files {
        if {![file readable $file]} { fail_read $file "cannot be read" }
        set channel [open $file]
        set master ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO (\S+)} $line -> master]} continue
            if {$master ne "" && [regexp {^\s*SIZE ([\d.]+) BY ([\d.]+) ;} $line -> width height]} {
                dict set sizes $master [list $width $height]
                set master ""
            }
        }
        close $channel
    }
    return $sizes
}
