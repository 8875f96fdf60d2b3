# =============================================================================
# spare_open_input.tcl : a spare gate with one input off its tie
# =============================================================================

# Sourced by scripts/spare_check.tcl through FDEQ_EDIT. The spare check must
# name the open pin and fail.
set gate [[ord::get_db_block] findInst spare_c00_nand2_1]
[$gate findITerm A] disconnect
puts "edit: spare_c00_nand2_1/A taken off its tie"
