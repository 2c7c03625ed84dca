source flow/load.tcl
load_stage build/flow/scan_stitch.odb
estimate_parasitics -placement

# ports and scan enable
# Every port that switches meets a buffer at its pin. scan_en is constant in
# both modes, so its case analysis is lifted while its port buffer and its
# tree to the scan enables are built by slew, capacitance and fanout.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

report_stage
save_stage repair
