source $::env(BLOCK_FLOW)/setup.tcl
source $::env(SIU_FLOW)/lib/clock.tcl

# TREE WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 at 19 ohm/um, so the tree is built against M5.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the RAM and register files a macro tree of their
# own, clocked well before the flops. They come off before the tree is built
# and join the nearest register leaf afterwards.
::siu::detach_clock_pins {fakeram7_64x256/clk fakeregfile_32x46/wclk fakeregfile_32x46/rclk}
