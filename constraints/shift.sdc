# ----------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of pse
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ======================================================================
# Mode
# ======================================================================

# Scan shift on
set_case_analysis 1 [get_ports scan_en]

# Test bypasses on
set_case_analysis 1 [get_ports test_mode]

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ======================================================================
# Core clock interfaces
# ======================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Candidate stream
set_input_delay  {*}$core -min 0    [get_ports {cand_valid cand_keep* cand_data*}]
set_input_delay  {*}$core -max 500  [get_ports {cand_valid cand_keep* cand_data*}]
set_output_delay {*}$core -min 0    [get_ports cand_ready]
set_output_delay {*}$core -max 500  [get_ports cand_ready]

# Decision stream
set_input_delay  {*}$core -min 0    [get_ports dec_ready]
set_input_delay  {*}$core -max 445  [get_ports dec_ready]
set_output_delay {*}$core -min 0    [get_ports {dec_valid dec_data*}]
set_output_delay {*}$core -max 445  [get_ports {dec_valid dec_data*}]

# Context load
set_input_delay  {*}$core -min 0    [get_ports {ctxld_valid ctxld_addr* ctxld_data*}]
set_input_delay  {*}$core -max 555  [get_ports {ctxld_valid ctxld_addr* ctxld_data*}]
set_output_delay {*}$core -min 0    [get_ports ctxld_ready]
set_output_delay {*}$core -max 555  [get_ports ctxld_ready]

# Context store
set_input_delay  {*}$core -min 0    [get_ports ctxst_ready]
set_input_delay  {*}$core -max 555  [get_ports ctxst_ready]
set_output_delay {*}$core -min 0    [get_ports {ctxst_valid ctxst_addr* ctxst_data*}]
set_output_delay {*}$core -max 555  [get_ports {ctxst_valid ctxst_addr* ctxst_data*}]

# ======================================================================
# APB clock interface
# ======================================================================

set apb [at_mean_arrival pclk]

set_input_delay  {*}$apb -min 0     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -max 4000  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -min 0     [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ======================================================================
# Functional ports in shift
# ======================================================================

# While scan_en is high every flop loads its scan input, so no value of a
# functional input is captured and no functional output is read. These
# ports keep their func budgets and their paths are cut in shift mode.
set_false_path -from [get_ports {cand_valid cand_keep* cand_data* dec_ready ctxld_valid ctxld_addr* ctxld_data* ctxst_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_false_path -to [get_ports {cand_ready dec_valid dec_data* ctxld_ready ctxst_valid ctxst_addr* ctxst_data* apb_prdata* apb_pready apb_pslverr}]

# ======================================================================
# Scan ports
# ======================================================================

# Chains are stitched by clock. The chains listed here hold the pclk
# flops and the others the clk flops, and the scan stitching follows it.
set pclk_chains {19}

set core_scan_in {}
set core_scan_out {}
set apb_scan_in {}
set apb_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain in $pclk_chains} {
        lappend apb_scan_in scan_in\[$chain\]
        lappend apb_scan_out scan_out\[$chain\]
    } else {
        lappend core_scan_in scan_in\[$chain\]
        lappend core_scan_out scan_out\[$chain\]
    }
}

set_input_delay  {*}$core -min 0    [get_ports [linsert $core_scan_in 0 scan_en]]
set_input_delay  {*}$core -max 4000 [get_ports [linsert $core_scan_in 0 scan_en]]
set_output_delay {*}$core -min 0    [get_ports $core_scan_out]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_input_delay  {*}$apb  -min 0    [get_ports $apb_scan_in]
set_input_delay  {*}$apb  -max 4000 [get_ports $apb_scan_in]
set_output_delay {*}$apb  -min 0    [get_ports $apb_scan_out]
set_output_delay {*}$apb  -max 4000 [get_ports $apb_scan_out]

# ======================================================================
# Resets
# ======================================================================

# rst_n and presetn are asynchronous and enter only the reset
# synchronizers, so they are bounded by the functional core period
# instead of a port budget. Their hold check is removed because no clock
# launches them.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 1111
set_false_path -hold -from [get_ports {rst_n presetn}]

# ======================================================================
# Clock domain crossings
# ======================================================================

# clk and pclk are asynchronous. Every crossing is a two-flop
# synchronizer or a register held stable behind a synchronized request,
# so its wire is bounded by the functional core period and its hold
# check removed.
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  1111
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
