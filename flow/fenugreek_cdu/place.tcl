# ==================================================================
# place.tcl  Global placement and chain stitching
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
source flow/fenugreek_cdu/scan_chains.tcl
top_open 2_5_scan ss
top_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# The cells fill about a twentieth of the free area, so the target
# density decides how tightly each unit gathers round its macros and
# pins, not whether it fits.
global_placement -timing_driven -routability_driven -density 0.60

# ------------------------------------------------------------------
# Top chains
# ------------------------------------------------------------------

stitch_top_chains

estimate_parasitics -placement
top_report "after global placement"

top_save 3_1_place
