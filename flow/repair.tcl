source flow/load.tcl
load_stage build/flow/scan_stitch.odb
estimate_parasitics -placement

repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

report_stage
save_stage repair
