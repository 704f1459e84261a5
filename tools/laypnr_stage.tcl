# laypnr entry of a layout stage: its run-record hooks, then the stage's own script
# words: none; STAGE names the script under flow/

# The stage's own check lists every untimed endpoint and decides, so laypnr's stop at the first
# one under --no-guess is lifted.
check_run -allow STA-9764

# Ends the stage with its summary, and with the placement check once cells have sites.
proc stage_done {summary} {
    set checks [expr {$::env(STAGE) eq "place" ? "placement" : ""}]
    check_run -note [list $::env(STAGE) pass $summary] $checks
}

source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
