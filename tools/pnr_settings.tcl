# laypnr's repairs also buffer against crosstalk, which no limit here asks for. The setting is kept in the
# database, so the later stages keep it.
set_signoff_parts -noise_cures 0
