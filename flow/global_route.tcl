# RXLL global route check

# Stop ahead of detailed routing unless timing is nearly met
# Detailed routing takes most of an hour here, so a database that misses setup by more than
# 50 ps or hold by more than 5 ps is turned back at this point.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < -50.0 || $hold < -5.0} {
  error "global route: timing too far from met for detailed routing"
}
