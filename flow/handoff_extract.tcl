set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUT)
