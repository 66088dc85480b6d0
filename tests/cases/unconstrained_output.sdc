# ----------------------------------------------------------------------
# unconstrained_output.sdc  Constraints that leave dec_valid untimed
# ----------------------------------------------------------------------

source constraints/func.sdc
unset_output_delay -clock clk [get_ports dec_valid]
