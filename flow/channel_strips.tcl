source [file join [file dirname [info script]] query.tcl]

# A channel region holds the cells wired to one macro's signal pins and to no other macro, which
# are marked by a property because the groups are dissolved before legalisation. The region is a
# strip along the macro's pin edge, as wide as those cells need at half density, and the rest of
# the channel stays open: r11's first placement fenced the whole 18 um channels for about 260
# cells each, and the open centre rose from 56% to 65%. The strips are made after global
# placement, which stopped on a 4 um strip beside a macro (GPL-0301), and the cells are moved
# into them ahead of legalisation.
proc channel_region {name macro side keepout} {
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach macro_pin [$macro getITerms] {
    set net [$macro_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$macro_pin isClocked]} {
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {$inst eq $macro || [$inst isFixed] || [$inst getGroup] ne "NULL"
          || [[$inst getMaster] getType] ne "CORE" || [lsearch -exact $members $inst] >= 0} {
        continue
      }
      if {[macros_wired $inst] == 1} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  lassign [box_microns [$macro getBBox]] left bottom right top
  set width [expr {max(4.0, $area / (0.5 * ($top - $bottom)))}]
  if {$side eq "west"} {
    set box [list [expr {$left - $keepout - $width}] $bottom [expr {$left - $keepout}] $top]
  } else {
    set box [list [expr {$right + $keepout}] $bottom [expr {$right + $keepout + $width}] $top]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    odb::dbStringProperty_create $inst txr_region $name
  }
  utl::info FLW 931 "region $name holds [llength $members] instances wired to [$macro getName],\
    [format %.1f $area] um2 in a strip [format %.1f $width] um wide"
}

# clock, reset and scan enable nets reach every macro's neighbours, so only small nets count
proc macros_wired {inst} {
  set macros {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
        dict set macros [$other getInst] 1
      }
    }
  }
  return [dict size $macros]
}

# The channels beside the outer CU macros keep those macros' own interface cells next to their
# pins: left open, the west channel filled with rate control and the u_ram[0] clock buffer hung on
# a leaf 45 um away (run r10).
set west_macro [lindex [find_macros_by fakeram_256x128] 0]
channel_region cub_west $west_macro west [microns [[$west_macro getHalo] xMin]]
set east_macro [lindex [find_macros_by fakeram_256x128] end]
channel_region cub_east $east_macro east [microns [[$east_macro getHalo] xMax]]
