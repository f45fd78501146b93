# The functional constraints with every DDR output taken out of timing.
source constraints/cagayan.sdc
source constraints/scan_paths.sdc
set_false_path -to [get_ports {out_data* out_valid}]
