# Moves each unit cell whose centre stands outside its region to the nearest point the given
# depth inside, and returns how many moved. Cells outside a group more than 10 um out are
# repair buffers that serve loads outside the region, and they stay where they are. A cell goes to
# the first region whose patterns match it, and a channel cell to the region that its property
# names.
proc fit_units_in_regions {depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($depth * $dbu)}]
  set reach [expr {10 * $dbu}]
  set total 0
  set taken {}
  foreach {name unit_patterns} {
    cub_west {} cub_east {}
    dec_core {u_dec/u_contexts/* u_dec/u_load/* u_dec/u_engine/* u_dec/u_tokens/*}
    dec {u_dec/*} rq {u_rq/*} enc {u_enc/*} regs {u_regs/* u_reg_port/*}
    unpack {u_unpack/*} pack {u_pack/*} rate {u_rc/*}
  } {
    set region [$block findRegion $name]
    if {$region == "NULL"} {
      utl::error FLW 932 "region $name is missing"
    }
    set boxes [$region getBoundaries]
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set matched 0
      set property [odb::dbStringProperty_find $inst txr_region]
      if {$property ne "NULL" && [$property getValue] eq $name} {
        set matched 1
      }
      foreach pattern $unit_patterns {
        if {[string match $pattern [$inst getName]]} {
          set matched 1
          break
        }
      }
      if {!$matched || [dict exists $taken $inst]} {
        continue
      }
      dict set taken $inst 1
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set centre_x [expr {$x + $width / 2}]
      set centre_y [expr {$y + $height / 2}]
      set inside 0
      foreach box $boxes {
        if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin]
            && $centre_y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set best ""
      set best_distance 0
      set outside_distance 0
      foreach box $boxes {
        set left [expr {[$box xMin] + $margin}]
        set right [expr {max($left, [$box xMax] - $margin - $width)}]
        set bottom [expr {[$box yMin] + $margin}]
        set top [expr {max($bottom, [$box yMax] - $margin - $height)}]
        set new_x [expr {min(max($x, $left), $right)}]
        set new_y [expr {min(max($y, $bottom), $top)}]
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        set edge_distance [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))
                                 + max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $new_x $new_y]
          set best_distance $distance
          set outside_distance $edge_distance
        }
      }
      if {[$inst getGroup] ne "NULL" || $outside_distance <= $reach} {
        $inst setLocation {*}$best
        incr moved
      }
    }
    utl::info FLW 933 "region $name: $moved unit cells moved inside"
    incr total $moved
  }
  incr total [clear_channel cub_west west $margin]
  incr total [clear_channel cub_east east $margin]
  return $total
}

# The nearest edge, on one side of a strip and at height y, of a region other than the strips,
# or the core's edge.
proc open_band_edge {block strip side y} {
  set core [$block getCoreArea]
  set edge [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  foreach region [$block getRegions] {
    if {[lsearch -exact {cub_west cub_east} [$region getName]] >= 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {$side eq "west" && [$box xMax] <= [$strip xMin]} {
        set edge [expr {max($edge, [$box xMax])}]
      } elseif {$side eq "east" && [$box xMin] >= [$strip xMax]} {
        set edge [expr {min($edge, [$box xMin])}]
      }
    }
  }
  return $edge
}

# Global placement fills the channel strips with other cells before the strips exist, and
# legalisation then pushed strip members out of the CI variant's west strip (9 cells), so cells
# not marked for a strip are moved out of it on the side away from its macro. Moved to the strip's
# edge, the 600 to 700 cells of the west strip stacked there: the token FIFO stood at 84 to 105%
# of 6 um bins beside the strip after legalisation, against 44 to 50% after global placement,
# and detailed routing of run r23 did not converge there. So they are spread over the open band
# between the strip and the next region on that side, in their order across the strip.
proc clear_channel {name side margin} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region == "NULL"} {
    utl::error FLW 936 "region $name is missing"
  }
  set box [lindex [$region getBoundaries] 0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set property [odb::dbStringProperty_find $inst txr_region]
    if {$property ne "NULL" && [$property getValue] eq $name} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    if {$centre_x < [$box xMin] || $centre_x > [$box xMax] || $centre_y < [$box yMin]
        || $centre_y > [$box yMax]} {
      continue
    }
    set share [expr {double($centre_x - [$box xMin]) / max(1, [$box xMax] - [$box xMin])}]
    if {$side eq "west"} {
      set near [expr {[$box xMin] - $margin - $width}]
      set far [expr {min($near, [open_band_edge $block $box west $centre_y] + $margin)}]
      $inst setLocation [expr {round($far + $share * ($near - $far))}] $y
    } else {
      set near [expr {[$box xMax] + $margin}]
      set far [expr {max($near, [open_band_edge $block $box east $centre_y] - $margin - $width)}]
      $inst setLocation [expr {round($far + (1 - $share) * ($near - $far))}] $y
    }
    incr moved
  }
  utl::info FLW 937 "channel $name: $moved other cells moved out"
  return $moved
}
