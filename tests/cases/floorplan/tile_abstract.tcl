read_db $::env(CASE_SOURCE)
write_abstract_lef $::env(CASE_LEF)
