# ----------------------------------------------------------------------
# cts_prepare.tcl  SRAM clock pins off and clock wire values
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ======================================================================
# SRAM clock pins
# ======================================================================

# The tree builder would put all 18 SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off here
# and hung on the register tree by flow/cts_finish.tcl.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 970 "SRAM [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 971 "[llength $::sram_clock_pins] SRAM clock pins taken off for the tree"

# ======================================================================
# Clock wires
# ======================================================================

# The tree is routed on M5 to M7, and M5 has about 19 ohm/um against the
# 51 ohm/um of the platform's clock estimate
set_wire_rc -clock -layer M5
