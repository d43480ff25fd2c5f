# PARASITIC EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the router's patch shapes (the short wires that
# it adds to meet minimum area and via enclosure) from every wire that it
# reads. The final stage writes its database after its timing work, so the
# extraction runs here, on the filled database, and the final stage reads
# the SPEF that it writes. This session writes no database.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
