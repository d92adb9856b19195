# SLVT share of cells
set database $::env(DB)
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 28.0}]

if {![file exists $database]} {
  puts "FAIL slvt: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Count standard cells, leaving out taps, fill and decap
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  }
}

# Judge the share
if {$total == 0} {
  puts "FAIL slvt: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt: %d of %d cells, %.1f%% (limit %.1f%%) in %s" $slvt $total $share $limit_pct $database]
if {$share > $limit_pct} {
  puts "FAIL slvt"
  exit 1
}
puts "PASS slvt"
