# Power of a laid-out stage with the activity of one simulation window, at the typical corner
# unless CORNER names another
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $::env(POWER_REPORTS)
set corner typ_1p20V_25C
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# The kit characterizes the SRAMs' fast corner at -55 C.
set sram_corner [string map {_m40C _m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_def $::env(POWER_DEF)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# Wires come from the placement at every corner, so that the corners differ by their libraries
# alone.
source $platform/setRC.tcl
estimate_parasitics -placement

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# cell pins by the source of their activity
set origins [dict create]
set pins [get_pins *]
foreach pin $pins {
    dict incr origins [lindex [get_property $pin activity] 2]
}

# macros, found by their LEF class
set macros {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macros {*}[get_cells -quiet -filter "ref_name == [$master getName]"]
        }
    }
}

set summary [open $reports/analysis.txt w]
puts $summary "corner $corner"
puts $summary "parasitics placement"
puts $summary "pins [llength $pins]"
dict for {origin count} $origins {
    puts $summary "origin $origin $count"
}
puts $summary "macros [llength $macros]"
close $summary

report_power -digits 6
report_power -digits 6 -format json > $reports/groups.json
report_power -digits 6 -instances $macros > $reports/macros.rpt
report_power -digits 6 -instances [get_cells *] > $reports/instances.rpt
