read_db $::env(RBT_ODB)

# MASTERS
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
dict for {key count} $counts {
  puts "master $key $count"
}
puts "figure done 1"
