# Top power grid
source flow/lib/setup.tcl
source flow/fbc/setup.tcl
open_stage 2_1_floorplan
set block [ord::get_db_block]

# Put the partition's rail on VDD_ENC and everything else on VDD, with one VSS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $partition_power_net -inst_pattern {^u_enc$} -pin_pattern "^$partition_power_net\$" -power
add_global_connection -net $ground_net -inst_pattern {^u_enc$} -pin_pattern "^$ground_net\$" -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net -secondary_power $partition_power_net

# Cell rails, M5 to M7 straps over the top's own area, and M8 and M9 over the whole die
# The first M8 pair lies in the south corridor, which carries VDD under the partition to the west channel.
define_pdn_grid -name top -voltage_domains Core
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 0.6 -nets [list $power_net $ground_net]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets [list $power_net $ground_net]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper cuts as the rule deck wants, which pdngen's default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over the partition, VDD_ENC and VSS straps on M8 and M9 meet its M7 pins
# These straps are 2.0 um, the widest that M8 and M9 allow, because the
# partition's current spreads from its bumps mostly in M9. Each VSS strap on
# M8 shares its north edge with the top VSS strap that it meets at the east
# edge, since a bridge whose edge missed that strap's by 38 nm broke the
# deck's 40 nm minimum edge length (M8.L.1).
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains Core -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.638 -nets [list $partition_power_net $ground_net]
add_pdn_stripe -grid partition -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0 -nets [list $partition_power_net $ground_net]
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the banks' M4 supply pins from the M5 straps over them
define_pdn_grid -name banks -macro -cells $sram_masters -voltage_domains Core -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Join VSS across the domain edge on M8
# pdngen leaves the partition's grid apart from the top's, so each partition
# VSS strap is bridged on M8 to the top VSS strap that it faces east of the edge.
set partition_box [[$block findInst u_enc] getBBox]
set ground [$block findNet $ground_net]
set inner {}
set outer {}
foreach swire [$ground getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
      continue
    }
    if {[$wire xMax] <= [$partition_box xMax] && [$wire xMin] >= [$partition_box xMin]} {
      lappend inner $wire
    } elseif {[$wire xMin] >= [$partition_box xMax]} {
      lappend outer $wire
    }
  }
}
set bridges 0
set swire [lindex [$ground getSWires] 0]
set m8 [[ord::get_db_tech] findLayer M8]
foreach left $inner {
  foreach right $outer {
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top [expr {min([$left yMax], [$right yMax])}]
    if {$top - $bottom >= [ord::microns_to_dbu 1.0]} {
      odb::dbSBox_create $swire $m8 [$left xMax] $bottom [$right xMin] $top STRIPE
      incr bridges
      break
    }
  }
}
puts "pdn: $bridges VSS bridges on M8 across the partition's east edge"
if {$bridges == 0} {
  error "VSS is not joined across the domain edge"
}


# Write the bump feed points, and make each pad's part of an M9 strap a pin of its net
# A feed point lies in the middle of that part, since the straps end short of
# the die's north edge, under the top row of pads.
# Bumps sit on the 40 um grid and alternate between power and ground. Over the
# partition the power bumps are VDD_ENC. The drop analysis needs each net
# to have pins, and without them VDD_ENC had none once the partition no
# longer reached the die's edge (PSM-0025).
set partition_box [[$block findInst u_enc] getBBox]
set handle [open $out_dir/bumps.txt w]
set half [expr {$bump_size / 2}]
set m9 [[ord::get_db_tech] findLayer M9]
set pins {}
foreach name [list $power_net $partition_power_net $ground_net] {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  dict set pins $name [odb::dbBPin_create $bterm]
}
for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set over_partition [expr {[ord::microns_to_dbu $x] < [$partition_box xMax] && [ord::microns_to_dbu $y] > [$partition_box yMin]}]
    set net [expr {($column + $row) % 2 ? $ground_net : ($over_partition ? $partition_power_net : $power_net)}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        if {abs($strap_x - $x) <= $half} {
          set bottom [expr {max([$wire yMin], [ord::microns_to_dbu [expr {$y - $half}]])}]
          set top [expr {min([$wire yMax], [ord::microns_to_dbu [expr {$y + $half}]])}]
          set feed_y [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]
          puts $handle [format "%s M9 %.3f %.3f" $net $strap_x $feed_y]
          odb::dbBox_create [dict get $pins $net] $m9 [$wire xMin] $bottom [$wire xMax] $top
        }
      }
    }
  }
}
close $handle
puts "bumps: feed points in $out_dir/bumps.txt"
dict for {name bpin} $pins {
  $bpin setPlacementStatus FIRM
  check_power_grid -net $name
}

save_stage 2_2_pdn
