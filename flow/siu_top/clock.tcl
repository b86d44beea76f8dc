source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/clock.tcl

# TREE WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 at 19 ohm/um, so the tree is built against M5.
set_wire_rc -clock -layer M5

# MEMORY AND PARTITION CLOCK PINS
# The register files come off before the tree is built and join the nearest
# register leaf afterwards, so that they are not clocked ahead of the flops.
# The partition clk pins come off too, because the tree builder would hang all
# four on one long macro leaf; after the tree each joins a net near it that
# balances the partition's registers with the top's.
::siu::detach_clock_pins {fakeregfile_64x64/wclk fakeregfile_64x64/rclk siu_lane/clk}
