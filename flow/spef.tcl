# Extraction of a routed database into a SPEF, in a session of its own
# Extraction drops some of the router's patches from the wires, so a database
# written after it has broken nets. Sessions that edit and write a routed
# database read this SPEF instead of extracting.
source flow/platform.tcl
source flow/extract.tcl
read_db $::env(SPEF_DB)
extract_routed
write_spef $::env(SPEF_FILE)
