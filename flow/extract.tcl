# Parasitics of the routed database for the ECO stage

set build $::env(BACKEND_BUILD)
read_db $build/7_route.odb
source flow/common.tcl

# Extraction drops the router's patches from the database in memory, so this session writes only the SPEF and
# the ECO session reads it back onto an untouched copy of the routed database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_eco_routed.spef
