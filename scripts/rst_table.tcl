# a reStructuredText simple table, the first row as its heading
proc rst_table {rows} {
    set widths [lmap cell [lindex $rows 0] { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text [list $rule]
    foreach row $rows {
        lappend text [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
        if {[llength $text] == 2} {
            lappend text $rule
        }
    }
    lappend text $rule
    join $text \n
}
