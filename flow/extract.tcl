source flow/settings.tcl
source flow/backend_settings.tcl
set open_database $::env(EXTRACT_DATABASE)
source flow/open.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics re-encodes the wires of the database that it reads: run 15's ECO stage,
# which extracted and then wrote its database, lost the router's M2 patches (38,274 stacked
# V1/V2 points without them; 27,263 markers of V1.M2.EN.2 and 3,588 of M3.S.6 in the sign-off
# deck) and merged short segments into paths whose ends the GDS no longer drew (22 wires missing
# from the GDS). So this session writes the SPEF and never the database, and the stages that
# edit the routed block read the SPEF.
# The technology LEF gives the cuts no resistance, so the extractor would take every via as a
# short. Each cut layer gets the platform's per-cut value from setRC.tcl (run 38: without them the
# final ECO read +5.2 ps where the extraction with them reads -10.8 ps).
source flow/cut_resistance.tcl

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
