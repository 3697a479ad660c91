# Setup repair options for sizing in place, at global routing's last repair
# and in the routed ECO stage (flow/route.tcl, flow/eco.tcl)
# laypnr's setup repair also moves cells along late paths, which sends their
# nets round the middle band again.
set sizing_options {-skip_cell_moves}
