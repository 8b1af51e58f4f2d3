# ECO RECORD
# eco.rpt holds the slack at each corner before and after, the cells added and resized and the
# nets routed again.
set ::dbf_eco_record [file join $::env(REPORTS_DIR) eco.rpt]

proc eco_note {text} {
    set file [open $::dbf_eco_record a]
    puts $file $text
    close $file
}

proc eco_slack {label} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            eco_note "$label, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]:"
            report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 >> $::dbf_eco_record
        }
    }
}
