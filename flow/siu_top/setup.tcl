namespace eval ::siu {}

# OUTLINE TARGETS
# The partitions count as macros, so the utilization is that of the whole core.
set ::siu::aspect_max             2.0
set ::siu::aspect_min             2.0
set ::siu::long_edge              south
set ::siu::start_utilization      {0.60 0.80}
set ::siu::placed_utilization_max 0.88
set ::siu::signal_top_layer       M7
set ::siu::power_pin_layer        M7

# PARTITION ROW
set ::siu::lane_instances  {u_lane0 u_lane1 u_lane2 u_lane3}
set ::siu::channel_max     12.0   ;# um between partitions
set ::siu::partition_feed_cell    BUFx12_ASAP7_75t_L
set ::siu::partition_feed_spacing 50.0   ;# um between buffers of a partition's clock feed
set ::siu::partition_delay_cell   BUFx4_ASAP7_75t_L

# CLOCK TREE
set ::siu::leaf_window       20.0   ;# ps below the latest registers that a leaf may arrive
set ::siu::leaf_reach        40.0   ;# um from a register to its leaf buffer before it moves
set ::siu::leaf_delay_cells  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set ::siu::leaf_split_cell   BUFx4_ASAP7_75t_L
set ::siu::leaf_repeater_cell BUFx4_ASAP7_75t_L
set ::siu::memory_clock_buffer BUFx12_ASAP7_75t_L

# PORT AND MEMORY HOLD
# A delay cell outside the dont-use list, placed only by
# ::siu::delay_hold_endpoints in front of registers that capture a port and
# of register file inputs (67 ps at SS, three BUFx2).
set ::siu::port_hold_cell HB4xp67_ASAP7_75t_R
# Registers that capture inputs read 26 ps less hold at FF on the routed top
# than on the tree's placement estimate (top run 12: -16.1 ps at sign-off),
# so they are delayed to 30 ps here. The register files' write pins lost as
# much in top run 14 (-21.1 ps routed from a 10 ps margin) and take the same.
# The routed ECO takes what is left.
set ::siu::port_hold_margin   30.0
set ::siu::memory_hold_margin 30.0
set ::siu::hold_memories  fakeregfile_64x64

# REGISTER FILES
# Upright, in two groups at the ends of the strip, where the fewest routes
# cross it: the order files (4 and 3) at the west end, beyond the AHB-Lite
# slave, and the origin files (0, 1 and 2) against the east edge. In a
# group, mirrored files face each other across a pin channel, and a single
# file faces the logic. Turned files, which block less of the strip's height,
# could not be routed (runs/16_top_outline.rst).
set ::siu::file_groups {
  {west {4 3}   {MY R0}}
  {east {0 1 2} {R0 MY R0}}
}
set ::siu::file_west_gap    10.8   ;# um kept for the AHB slave at the west edge
set ::siu::file_east_gap    1.08
set ::siu::file_pin_channel 8.64
set ::siu::file_back_gap    0.54
set ::siu::file_north_gap   6.48   ;# um kept under the partitions for their pin registers and the routes over the files

set ::siu::macro_plan {
  {siu_lane          R0                 north row}
  {fakeregfile_64x64 {MY R0 R0 MY R0}   -     strip}
}

# PINS
# South edge in the spine's order, west edge for the fabric port and test.
set ::siu::pin_layers {M4 M5}
set ::siu::pin_sides {
  {bottom west {s_*}}
  {bottom west {q_*}}
  {bottom west {clk rst_n}}
  {bottom west {o_valid o_ready}}
  {bottom west {{o_data 0 75}}}
  {bottom west {{o_data 76 151}}}
  {bottom west {{o_data 152 227}}}
  {bottom west {{o_data 228 303}}}
  {left   west {hclk hresetn}}
  {left   west {ahb_*}}
  {left   west {scan_en test_mode}}
  {left   west {scan_in*}}
  {left   west {scan_out*}}
}

# SCAN
# Chains 4 to 11 run through the partitions and need no top flops.
set ::siu::scan_chains {
  {scan_in[0] scan_out[0] hclk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}
set ::siu::sync_first_stage *first_stage*
# Nearly every top flop is behind one of 60 clock gates, so each chain takes
# a gate's flops together (flow/lib/scan_stitch.tcl).
set ::siu::scan_by_gate 1

# ROUTED ECO
set ::siu::eco_hold_margin  5.0    ;# ps of hold that flavour swaps keep on the extracted layout
set ::siu::eco_delay_margin 3.0    ;# ps of hold below which an input takes a delay cell
set ::siu::eco_delay_setup  10.0   ;# ps of setup that an input must keep behind its delay cell
set ::siu::eco_setup_margin 40.0   ;# ps of setup that a cell made slower must keep
set ::siu::eco_size_margin  10.0   ;# ps of setup that gate sizing aims above zero
set ::siu::eco_hold_cell    BUFx2_ASAP7_75t_R
set ::siu::eco_padding      1      ;# sites kept clear beside each new cell
set ::siu::eco_route_all    1      ;# every signal net routed again after an edit
set ::siu::eco_buffer_edits 1      ;# nets of the edit buffered before legalization
set ::siu::eco_fanout_limit 48     ;# loads from which an edited net takes one strong buffer first
set ::siu::eco_fanout_buffer BUFx16f_ASAP7_75t_R
set ::siu::eco_slew_buffer  BUFx6f_ASAP7_75t_L    ;# at the driver of a net over its slew limit
set ::siu::eco_partition_buffer BUFx6f_ASAP7_75t_L ;# at each partition input of a shared net
set ::siu::eco_early_swaps  0      ;# no swaps on global-route estimates after an edit
