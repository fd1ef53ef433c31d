# ==============================================================================
# 11_report.tcl
# cc_slice extracted timing, area and parasitics
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage final
read_constraints

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, read at both corners. The SDC is read
# again after the parasitics, so that the port budgets count from the
# extracted clock arrival.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners { read_spef -corner $corner $build/final.spef }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_clock_skew > $reports/11_clock_skew.rpt
report_clock_min_period
set report_tag 11
source $::env(FLOW_DIR)/slice/report.tcl
