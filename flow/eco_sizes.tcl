# Setup at SS: ends that the threshold swaps left under the margin, on paths
# of SLVT cells already, get stronger gates. Wider cells move, so the round
# reroutes.
set moves_cells 1
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence size -skip_vt_swap -skip_last_gasp
