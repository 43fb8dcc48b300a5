read_db $::env(PLACE_DB_SOURCE)
[[ord::get_db_block] findInst spare_west_02_inv_1] setDoNotTouch 0
write_db $::env(PLACE_DB_BAD)
