# ============================================================================
# scan_cells.tcl    Scan twin of each plain flip-flop
# ============================================================================

# DFFHQN and DFFLQN map to SDFH and SDFL of the same drive and threshold.
# Both keep D, CLK and QN, so the swap only adds SE and SI.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}

# The reset synchronizers' cleared pair keeps its plain flop
proc scan_exempt {inst_name} {
  regexp {[./]async_q} $inst_name
}
