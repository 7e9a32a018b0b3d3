# Repair on global routes also buffers nets into and over hardened blocks
# against crosstalk, which no limit of the design asks for. At the top that
# took 1,684 buffers and cost 27 ps of setup, so a level turns it off with
# CROSSTALK_REPAIR = 0. The setting is kept in the database for later stages.
if {!$::env(CROSSTALK_REPAIR)} {
  set_signoff_parts -noise_cures 0
}
