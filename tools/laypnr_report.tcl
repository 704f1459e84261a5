# laypnr entry of a report on a built layout: the stage entry's allowances, then the report's script
# words: none; STAGE names the script under flow/

# Each layout stage's stamp takes in the stage entry, so a report gets an entry of its own and
# adding one reruns no stage. A report saves nothing, and its run ends on its own result alone.
check_run -allow STA-9764
check_run -allow STA-1556

proc stage_done {summary} {
    check_run -note [list $::env(STAGE) pass $summary] {}
}

source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
