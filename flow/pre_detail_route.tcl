# Fill before detailed routing
# Plain fill cells only: the kit's decap cells break M1.b beside some cells,
# and fill placed ahead of the router leaves it a clean Metal1.
filler_placement $::env(FILL_CELLS)
check_placement
