source flow/stage.tcl

# TIMING ON EXTRACTED WIRES
# The final report reads its extraction once for all corners; each corner gets it here.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
report_stage_timing 6_final
