namespace eval ::siu {}

# OUTLINE TARGETS
set ::siu::aspect_max             2.0
set ::siu::aspect_min             1.0
set ::siu::start_utilization      {0.45 0.55}
set ::siu::placed_utilization_max 0.72
set ::siu::signal_top_layer       M6
set ::siu::power_pin_layer        M6

# PINS
# Every signal pin is on the south edge. A group takes a stretch of the edge in
# proportion to its pins, and the control group is centred on the edge so that
# clk sits in the middle. The grd_ bus is split around it.
set ::siu::pin_layers {M4 M5}
set ::siu::pin_sides {
  {bottom west   {iss_*}}
  {bottom west   {grd_valid grd_slot* {grd_data 0 95}}}
  {bottom centre {rst_n cfg_round scan_in* scan_en clk test_mode scan_out*}}
  {bottom east   {{grd_data 96 191}}}
  {bottom east   {res_*}}
}
set ::siu::centre_pin        clk
set ::siu::centre_tolerance  3.0   ;# um from the middle of the edge

# MACROS
# master, orientation, edge it stands against, and where along that edge
set ::siu::macro_plan {
  {fakeram7_64x256   MX east north}
  {fakeregfile_32x46 R0 east south}
}
set ::siu::macro_south_gap   10.8  ;# um kept for the result output registers
set ::siu::macro_stack_gap   1.08
set ::siu::south_reach       35.0  ;# um, how far north the register file stack may start
set ::siu::hold_band_width   5.4   ;# um west of the RAM pin edge
set ::siu::hold_band_density 40
set ::siu::hold_band_limit   60    ;# percent of the band the placed design may fill

# SCAN
# scan_in port, scan_out port, clock
set ::siu::scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
}
set ::siu::sync_first_stage *first_stage*

# ROUTED ECO
set ::siu::eco_hold_margin  5.0    ;# ps of hold that flavour swaps keep on the extracted layout
set ::siu::eco_delay_margin 3.0    ;# ps of hold below which an input takes a delay cell
set ::siu::eco_delay_setup  10.0   ;# ps of setup that an input must keep behind its delay cell
set ::siu::eco_setup_margin 40.0   ;# ps of setup that a cell made slower must keep
set ::siu::eco_hold_cell    BUFx2_ASAP7_75t_R
