# ----------------------------------------------------------------------
# flow_sdc.sed  Layout constraints from the functional ones
# ----------------------------------------------------------------------
# The functional mode holds scan_en at 0 and cuts the scan ports, so the
# layout would never repair hold on a scan path. The layout's copy
# leaves scan_en free and keeps the hold checks of the scan paths, while
# their setup stays cut. scan_en takes the port budget of the other scan
# inputs, at the mean clock arrival of the port registers, since a delay
# from the ideal edge asks every SE pin for the whole insertion delay in
# hold buffers. Sign-off times both modes from constraints/.

/^set_case_analysis 0 \[get_ports scan_en\]$/d
s|^set_input_delay  {\*}\$core -min 0    \[get_ports \$core_scan_in\]$|set_input_delay  {*}$core -min 0    [get_ports [linsert $core_scan_in 0 scan_en]]\
set_input_delay  {*}$core -max 0    [get_ports scan_en]\
set_false_path -setup -from [get_ports scan_en]|
s|^set_false_path -from \[get_ports scan_in\*\]$|set_false_path -setup -from [get_ports scan_in*]|
s|^set_false_path -to \[get_ports scan_out\*\]$|set_false_path -setup -to [get_ports scan_out*]|
