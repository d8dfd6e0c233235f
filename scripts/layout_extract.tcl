read_db $::env(PNR_DIR)/final.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
