# Func mode at the slow corner on the placed design, with placement parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach vt {L R SL} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_SS_nldm_*.lib*] {
        if {![string match *FAKE* $file]} { read_liberty $file }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_DIR)/func.sdc
source flow/set_rc.tcl
estimate_parasitics -placement

report_units
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
check_setup
