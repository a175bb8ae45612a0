# ============================================================================
# power_grid.tcl    Supply grid from M1 rails to the M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513

# Upper straps and mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.800 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 5.400
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 5.400

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the
# platform, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The line FIFO macros are 8.36 um wide, so the core pitch crosses each with
# one or two M5 straps, and their supply current then drops 27 mV at the M4
# pins. Their own grid crosses them with M5 straps every 1.08 um.
define_pdn_grid -name line_fifo_macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid line_fifo_macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid line_fifo_macros -layers {M4 M5}
add_pdn_connect -grid line_fifo_macros -layers {M5 M6}

# The core M5 straps cross every other macro and meet its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
