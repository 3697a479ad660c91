# Setup repair options for sizing in place, at global routing's last repair
# and in the routed ECO stage (flow/route.tcl, flow/eco.tcl)
# laypnr's setup repair also moves cells along late paths, which sends their
# nets round the middle band again, and before detailed routing it sizes
# every cell for area too, which routes thousands of nets again through the
# crowded band. Only cells of failing paths are changed.
set sizing_options {-skip_cell_moves -few_cells}
