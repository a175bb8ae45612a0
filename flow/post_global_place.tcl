# ============================================================================
# post_global_place.tcl    Scan stitching and region report after placement
# ============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/region_density.tcl
report_region_density $plan_regions $::env(REPORTS_DIR)/region_density_global.rpt
