source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Sign-off of 6_final left nothing for an ECO to mend, so this round only reports the
# routed database. Edits go here, each followed by detailed_route of the touched nets.
report_worst_slack -max
report_worst_slack -min
