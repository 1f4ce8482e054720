# After global placement: stitch the scan chains by location

source $::env(FCE_FLOW_DIR)/scan_insert.tcl
fce_scan::stitch
