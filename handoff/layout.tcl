# Technology, cells, macros and the routed database of attock_pic

set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[info exists ::env(LIBERTY)]} {
    foreach library $::env(LIBERTY) { read_liberty $library }
}
read_db $::env(DATABASE)
