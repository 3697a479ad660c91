# Detailed routing options of the metal-only ECO stage (flow/eco_revb.tcl)
# laypnr's detailed_route cures antenna violations with new cells unless
# told to bridge them in metal, and the ECO may add no cell.
set eco_route_options {-bridge_antennas}
