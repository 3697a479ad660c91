# Setup repair options of the routed ECO stage (flow/eco.tcl)
# laypnr's setup repair also moves cells along late paths, which sends their
# nets round the middle band again; the ECO sizes cells where they stand.
set eco_sizing_options {-skip_cell_moves}
