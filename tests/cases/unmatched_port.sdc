# ----------------------------------------------------------------------
# unmatched_port.sdc  Constraints with a port that does not exist
# ----------------------------------------------------------------------

source constraints/func.sdc
set_input_delay -clock clk -max 100 [get_ports cand_parity]
