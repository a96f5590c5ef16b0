# laypnr settings of the top's repairs on global routes and in the ECO

# Repair on the global routes would otherwise buffer the nets over the tiles
# against their neighbours' noise, which no limit asks for. At the top that
# took 17,365 buffers and the SLVT share to 30%. The cures stay on through the
# clock tree, since they also build the tree of scan_en, whose port is held by
# case analysis and which other repairs leave alone: without them the SP
# registers' enable had 618 loads on one net and a slew of 1.3 ns.
set_signoff_parts -noise_cures 0
