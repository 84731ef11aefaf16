# Routing check of the change
# Runs the detailed router's own rule check over the whole die of one database. The router finds markers on
# release 1.1's routed block too, which sign-off does not count, so eco/run_eco.py compares the change's markers
# with the base's and routes the nets of the new ones again.

foreach name {ALIC_CHECK_DB ALIC_CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_check: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(ALIC_CHECK_DB)
drt::check_drc -output_file $::env(ALIC_CHECK_REPORT) -marker_name eco_check
if {![file isfile $::env(ALIC_CHECK_REPORT)]} {
  puts "eco_check: FAIL no report from the rule check of $::env(ALIC_CHECK_DB)"
  exit 1
}
puts "eco_check: checked $::env(ALIC_CHECK_DB) into $::env(ALIC_CHECK_REPORT)"
