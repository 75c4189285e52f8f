# wire estimates follow the extraction rules of the slow corner, with which sign-off times setup
set_extraction_rules_file $::env(RC_RULES_SLOW)
