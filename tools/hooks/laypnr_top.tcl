# laypnr settings of the top's repairs

# Repair would otherwise buffer the nets over the tiles against their
# neighbours' noise, which no limit asks for. At the top that took 17,365
# buffers and the SLVT share to 30%. The setting is kept in the database.
set_signoff_parts -noise_cures 0
