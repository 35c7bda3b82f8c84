# Unit spare check of one database

source $::env(FLOW_DIR)/unit/spare.tcl
read_db $::env(SPARE_CHECK_ODB)
spare::check [ord::get_db_block] $::env(SPARE_CHECK_TABLE) "spare check"
