# Flow checks
source flow/lib/setup.tcl
source flow/$level/setup.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set failures 0

proc verdict {name bad detail} {
  global failures
  if {$bad} {
    puts "FAIL $name: $detail"
    incr failures
  } else {
    puts "ok   $name: $detail"
  }
}

# Read the constraints and count those that match nothing
set sdc_messages $out_dir/logs/checks_sdc.txt
tee -file $sdc_messages -quiet [list read_sdc $sdc_file]
set_parasitics
# OpenSTA's messages for an object that is not found (101, 143, 349 to 366) and
# for a -from, -through or -to left with no object (471 to 473); the text
# match catches any such message of another number.
set unmatched 0
foreach line [split [exec cat $sdc_messages] "\n"] {
  if {[regexp {STA-(0101|0143|0349|0351|0353|0354|0355|0356|0357|0359|0361|0363|0366|0471|0472|0473)\M} $line]
      || [regexp -nocase {not found|no valid objects} $line]} {
    puts "  $line"
    incr unmatched
  }
}
verdict "constraints" [expr {$unmatched > 0}] "$unmatched constraint warnings of objects not found ([file tail $sdc_file])"

# Count unconstrained endpoints
set setup_messages $out_dir/logs/checks_setup.txt
tee -file $setup_messages -quiet [list check_setup -verbose -unconstrained_endpoints]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [exec cat $setup_messages] -> unconstrained
verdict "endpoints" [expr {$unconstrained > 0}] "$unconstrained unconstrained endpoints"

# Hold every macro to the core, the placement grid, R0 or MY, and no overlap
set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  set problems {}
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu != 0 || ([$box yMin] - [$core yMin]) % $row_dbu != 0} {
    lappend problems "off the placement grid"
  }
  if {[llength $problems] > 0} {
    puts "  $name: [join $problems {, }]"
    incr illegal
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getId] > [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [$first getName] overlaps [$second getName]"
      incr illegal
    }
  }
}
verdict "macros" [expr {$illegal > 0}] "[llength $macros] macros, $illegal problems"

# Every supply pin on a net, and each supply net connected through the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "  [$inst getName]/[[$pin getMTerm] getName] has no supply net"
      }
      incr open_supplies
    }
  }
}
verdict "supply pins" [expr {$open_supplies > 0}] "$open_supplies supply pins without a net"
# Before legalisation the cells sit off their rows, so only the fixed ones are held to the grid.
set grid_options [expr {[string match 3_place* $stage] || [string match 4_* $stage] ? {} : {-floorplanning}}]
foreach net [list $power_net $ground_net] {
  set broken [catch {check_power_grid -net $net {*}$grid_options} message]
  verdict "grid $net" $broken [expr {$broken ? $message : "connected"}]
}

if {$failures > 0} {
  puts "FAIL: $failures flow checks failed on $level $stage"
  exit 1
}
puts "PASS: flow checks on $level $stage"
