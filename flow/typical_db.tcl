# the kit's views at the typical corner and the database to estimate (SOURCE_DB)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
