# Setup at SS: data paths under the margin take SLVT cells, which have the
# same footprints. The port paths go first (round 1), since the repair stops
# at an end that no swap can mend. The repair also buffers an end whose hold
# a swap breaks, so the round reroutes.
set moves_cells 1
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_last_gasp
