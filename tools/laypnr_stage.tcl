# laypnr entry of a layout stage: its run-record hooks, then the stage's own script
# words: none; STAGE names the script under flow/

# The stage's own check lists every untimed endpoint and decides, so laypnr's stop at the first
# one under --no-guess is lifted.
check_run -allow STA-9764

# Both corners share one mode, and the stage's own checks name no corner, so laypnr's note that
# such a check takes the first (slow) corner is let pass.
check_run -allow STA-1556

# The clock tree stage leaves the nets below the bank clock gates out of the tree on purpose, so
# that each gate drives its bank, and sizes those nets itself. laypnr reports each such net.
check_run -allow CTS-9354

# The router holds neither the density rules nor the preferred via enclosure and current density
# of the technology LEF. Density belongs to fill and is left to the kit's deck, the enclosure is a
# preference, and the block's currents are far below the limits.
check_run -allow DRT-9890

# The scratch layout of a metal-only change leaves the old pins of the nets that branch on no net,
# since those nets' wire is held there as special wire of a net of its own, and it is routed without
# timing, so it reads no wire values.
if {$::env(STAGE) eq "eco2_route"} {
    check_run -allow STA-9701
    check_run -allow LPN-0082
}

# Ends the stage with its summary and with laypnr's own checks of what the stage has built. The
# first two steps of a metal-only change leave nets unrouted on purpose (the edits) or hold most
# wire as special wire (the scratch layout), so only its last step is checked.
proc stage_done {summary} {
    set checks [dict get {
        floorplan {} scan_swap {} power_grid {} place placement scan_stitch placement spares placement
        clock_tree {placement clocked} global_route {placement clocked}
        route {placement routed route_violations antennas}
        recover {placement routed route_violations antennas}
        eco {placement routed route_violations antennas}
        eco1 {placement routed route_violations antennas}
        eco2_edit {} eco2_route {} eco2 {placement routed route_violations antennas}
        final {placement clocked routed route_violations antennas}
        stage_budget {}
        macro_leads {}
    } $::env(STAGE)]
    check_run -note [list $::env(STAGE) pass $summary] $checks
}

source [file join [file dirname [info script]] .. flow $::env(STAGE).tcl]
