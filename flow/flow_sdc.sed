# ----------------------------------------------------------------------
# flow_sdc.sed  Layout constraints from the functional ones
# ----------------------------------------------------------------------
# The functional mode holds scan_en at 0 and cuts the scan ports, so the
# layout would never repair hold on a scan input. The layout's copy
# leaves scan_en free and keeps the hold checks of the scan paths, while
# their setup stays cut. Sign-off times both modes from constraints/.

s|^set_case_analysis 0 \[get_ports scan_en\]$|set_input_delay -clock clk -min 0 [get_ports scan_en]\
set_input_delay -clock clk -max 0 [get_ports scan_en]\
set_false_path -setup -from [get_ports scan_en]|
s|^set_false_path -from \[get_ports scan_in\*\]$|set_false_path -setup -from [get_ports scan_in*]|
s|^set_false_path -to \[get_ports scan_out\*\]$|set_false_path -setup -to [get_ports scan_out*]|
