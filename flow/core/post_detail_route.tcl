# The routed layout is kept whether or not markers are left, so that the
# later steps judge its routes. The stock step stops after this hook when
# nets stay unrouted, and writes no database then.
write_db $::env(RESULTS_DIR)/5_2_detail.odb
