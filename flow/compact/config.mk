# ============================================================================
# config.mk    Layout flow settings of the compact derivative
# ============================================================================

# The released netlist is laid out in a die 8% smaller than the frozen
# outline. Every setting of the base flow holds unless a section below
# changes it.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is the largest 2:1 outline under 44,500 um2 whose core height is
# a whole number of 2.16 um steps, with the released margin of 2.16 um. The
# standard cells of release 1.6's scan netlist (16,040.8 um2) and the macros
# (14,747.0 um2) fill 72.6% of its rows (293.76 x 144.45 um) at the start.
export DIE_AREA   = 0 0 298.08 149.04
export CORE_AREA  = 2.16 2.16 295.92 146.88

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# In the narrower south band the core_clk tree reaches the aligner's last
# stage through a longer trunk, so its latest registers arrive up to 9 ps
# later than in the released layout. The SRAM clock pins are aimed 7 ps
# less early to keep the domain's skew, macro pins included, within 60 ps.
export SRAM_CLOCK_ADVANCE = 18.0
