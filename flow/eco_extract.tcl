# Extraction of the routed database, for the ECO stage
# Extraction drops the router's patches from the database in memory, so the
# ECO itself runs in a session of its own on the database as the router wrote
# it, and reads this SPEF.

source flow/settings.tcl
set_thread_count $threads
read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route.spef
