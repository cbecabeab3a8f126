# Spare cells and decoupling capacitance

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# Box arithmetic on {x0 y0 x1 y1} lists in database units
proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc box_grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc box_holds {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# Find the macros and their keep-out boxes
# The partition keeps SRAM_HALO around each SRAM. The top's halos are the channels around the
# partitions and its SRAMs, which TOP_CHANNEL sets.
proc macro_boxes {} {
  set halo [expr {[info exists ::env(SRAM_HALO)] ? [um $::env(SRAM_HALO)] : [um 1.0]}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getName] [box_grow [box_of [$inst getBBox]] $halo]]
    }
  }
  return $boxes
}

# Find the logic regions of the partition
# The logic lies beside the SRAM cluster: east of its columns at two lanes, south of its row at
# one lane. The edge strips beside the cluster, the pin channels between its columns and the slot
# over a column with one SRAM hold registers too, so they are regions as well. A strip under 8 um
# deep is an edge, and one under 2 um holds no cluster.
proc partition_regions {} {
  set core [box_of [$::block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set macros [lmap entry [macro_boxes] {lindex $entry 1}]
  set ux0 [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 0}]]
  set uy0 [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]
  set ux1 [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
  set uy1 [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]]
  set least [um 2.0]
  set deep [um 8.0]
  set regions {}
  foreach {name box} [list \
    east [list $ux1 $cy0 $cx1 $cy1] west [list $cx0 $cy0 $ux0 $cy1] \
    north [list $ux0 $uy1 $ux1 $cy1] south [list $ux0 $cy0 $ux1 $uy0]] {
    lassign $box x0 y0 x1 y1
    set depth [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$depth >= $deep} {
      lappend regions [list logic_$name $box]
    } elseif {$depth >= $least} {
      lappend regions [list edge_$name $box]
    }
  }

  # Channels: the gaps between the SRAM columns
  set spans [lsort -integer -index 0 [lmap box $macros {list [lindex $box 0] [lindex $box 2]}]]
  set reach [lindex $spans 0 1]
  set index 0
  foreach span [lrange $spans 1 end] {
    lassign $span x0 x1
    if {$x0 - $reach >= $least} {
      lappend regions [list channel_$index [list $reach $uy0 $x0 $uy1]]
      incr index
    }
    set reach [expr {max($reach, $x1)}]
  }

  # Slots: free spans over or under the SRAMs of a column
  set edges [lsort -integer -unique [concat {*}[lmap box $macros {list [lindex $box 0] [lindex $box 2]}]]]
  set index 0
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set covers {}
    foreach box $macros {
      if {[lindex $box 0] < $x1 && $x0 < [lindex $box 2]} {
        lappend covers [list [lindex $box 1] [lindex $box 3]]
      }
    }
    if {[llength $covers] == 0} continue
    set cursor $uy0
    foreach cover [concat [lsort -integer -index 0 $covers] [list [list $uy1 $uy1]]] {
      lassign $cover y0 y1
      if {$y0 - $cursor >= $deep && $x1 - $x0 >= $least} {
        lappend regions [list slot_$index [list $x0 $cursor $x1 $y0]]
        incr index
      }
      set cursor [expr {max($cursor, $y1)}]
    }
  }
  return $regions
}

# Find the logic regions of the top
# The column lies between the two stacks of partitions, the south strip under them, and the
# channels between the partitions of each stack.
proc top_regions {} {
  set core [box_of [$::block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set partitions {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      lappend partitions [box_of [$inst getBBox]]
    }
  }
  set middle [expr {($cx0 + $cx1) / 2}]
  set west [lmap box $partitions {expr {[lindex $box 2] <= $middle ? $box : [continue]}}]
  set east [lmap box $partitions {expr {[lindex $box 0] >= $middle ? $box : [continue]}}]
  set bottom [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
  set regions {}
  set column_x0 [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]]
  set column_x1 [tcl::mathfunc::min {*}[lmap box $east {lindex $box 0}]]
  lappend regions [list column [list $column_x0 $bottom $column_x1 $cy1]]
  lappend regions [list south [list $cx0 $cy0 $cx1 $bottom]]
  foreach side {west east} {
    set stack [lsort -integer -index 1 [set $side]]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      lappend regions [list channel_$side [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]]
    }
  }
  return $regions
}

proc level_regions {} {
  if {$::level eq "antenna"} {
    return [partition_regions]
  }
  return [top_regions]
}

# Collect the registers
proc is_register {master_name} {
  return [regexp {^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFF)} $master_name]
}
proc register_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    if {[is_register [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend places [inst_center $inst]
    }
  }
  return $places
}

# Collect the row segments and the fixed cells on each row
proc row_segments {} {
  set segments {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  return [lsort -integer -index 0 $segments]
}
proc fixed_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[$inst isFixed]} {
      lappend boxes [box_of [$inst getBBox]]
    }
  }
  return $boxes
}

# Pack a cluster's cells into rows no wider than width
proc pack_rows {masters width} {
  set rows {}
  set row {}
  set used 0
  foreach master $masters {
    set cell_width [$master getWidth]
    if {$used + $cell_width > $width && [llength $row]} {
      lappend rows $row
      set row {}
      set used 0
    }
    lappend row $master
    incr used $cell_width
  }
  lappend rows $row
  return $rows
}

# Find a free place for a block of rows near a point
# Candidates step outwards a site and a row at a time from the point, and the block must lie on
# row segments, inside the region and clear of every fixed cell and keep-out box.
proc find_block_place {target rows region segments blocked} {
  lassign $target tx ty
  set site [lindex $segments 0 4]
  set height [expr {[lindex $segments 0 5] - [lindex $segments 0 0]}]
  set width [tcl::mathfunc::max {*}[lmap row $rows {tcl::mathop::+ {*}[lmap master $row {$master getWidth}]}]]
  set count [llength $rows]
  set ys [lsort -integer -unique [lmap segment $segments {lindex $segment 0}]]
  set first_y [lindex $ys 0]
  set start_row [expr {int(round(($ty - $count * $height / 2.0 - $first_y) / double($height)))}]
  set start_x [expr {$tx - $width / 2}]
  lassign $region rx0 ry0 rx1 ry1
  for {set step 0} {$step < 400} {incr step} {
    foreach row_step [list 0 1 -1 2 -2] {
      foreach sign {1 -1} {
        set row_index [expr {$start_row + $row_step}]
        set x [expr {$start_x + $sign * $step * $site}]
        set x [expr {$x - (($x - [lindex $segments 0 1]) % $site)}]
        set y [expr {$first_y + $row_index * $height}]
        set box [list $x $y [expr {$x + $width}] [expr {$y + $count * $height}]]
        if {$x < $rx0 || $y < $ry0 || $x + $width > $rx1 || $y + $count * $height > $ry1} continue
        set clear 1
        foreach other $blocked {
          if {[boxes_overlap $box $other]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set orients {}
        for {set r 0} {$r < $count} {incr r} {
          set row_y [expr {$y + $r * $height}]
          set orient {}
          foreach segment $segments {
            lassign $segment sy sx0 sx1 sorient
            if {$sy == $row_y && $sx0 <= $x && $x + $width <= $sx1} {
              set orient $sorient
              break
            }
          }
          if {$orient eq ""} {
            set clear 0
            break
          }
          lappend orients $orient
        }
        if {$clear} {
          return [list $x $y $orients $box]
        }
      }
    }
  }
  return {}
}

# Place the spare clusters
# A cluster stands at each point of a grid of SPARE_PITCH over each region that has a register
# within SPARE_DISTANCE, so every register lies within that distance of a cluster. Each cluster
# holds SPARE_CELLS and a tie cell of its own, whose net holds every spare input. The cells are
# FIRM, so repair, the tree builder and detailed placement leave them where they are. The gates
# and the tie are dont_touch. The flops stay free of it, because the tree builder refuses a
# dont_touch sink, and take the level's clock root, so that they are timed endpoints on a
# balanced tree, with D, SE and SI held low.
proc place_spare_clusters {} {
  set db [ord::get_db]
  set pitch [um $::env(SPARE_PITCH)]
  set distance [um $::env(SPARE_DISTANCE)]
  set masters {}
  foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name is not in the libraries"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  set clock_net [[$::block findBTerm clk_core] getNet]
  set registers [register_places]
  set segments [row_segments]
  set blocked [concat [fixed_boxes] [lmap entry [macro_boxes] {lindex $entry 1}]]
  set total 0
  foreach entry [level_regions] {
    lassign $entry region box
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / double($pitch))))}]
    set rows_of_grid [expr {max(1, int(ceil(($y1 - $y0) / double($pitch))))}]
    set width_limit [expr {min([um 4.0], $x1 - $x0 - [um 0.5])}]
    set rows [pack_rows [concat [list $tie_master] $masters] $width_limit]
    set placed 0
    set skipped 0
    for {set j 0} {$j < $rows_of_grid} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set px [expr {$x0 + int(($i + 0.5) * ($x1 - $x0) / $columns)}]
        set py [expr {$y0 + int(($j + 0.5) * ($y1 - $y0) / $rows_of_grid)}]

        # Skip a point with no register in reach
        set near 0
        foreach place $registers {
          if {abs([lindex $place 0] - $px) + abs([lindex $place 1] - $py) <= $distance} {
            set near 1
            break
          }
        }
        if {!$near} {
          incr skipped
          continue
        }

        # Create the cluster at the nearest free place
        set found [find_block_place [list $px $py] $rows $box $segments $blocked]
        if {$found eq ""} {
          error "no place for a spare cluster in $region near [expr {$px / double($::dbu)}] [expr {$py / double($::dbu)}] um"
        }
        lassign $found x y orients block_box
        lappend blocked $block_box
        set prefix spare_${region}_$placed
        set tie_net [odb::dbNet_create $::block ${prefix}_low]
        set counts {}
        set height [expr {[lindex $segments 0 5] - [lindex $segments 0 0]}]
        for {set r 0} {$r < [llength $rows]} {incr r} {
          set cell_x $x
          set cell_y [expr {$y + $r * $height}]
          foreach master [lindex $rows $r] {
            set kind [string tolower [lindex [split [$master getName] _] 0]]
            dict incr counts $kind
            set inst [odb::dbInst_create $::block $master ${prefix}_${kind}_[dict get $counts $kind]]
            $inst setOrient [lindex $orients $r]
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            foreach iterm [$inst getITerms] {
              set mterm [$iterm getMTerm]
              if {[$mterm getSigType] in {POWER GROUND}} continue
              if {$master eq $tie_master} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                  $iterm connect $tie_net
                }
              } elseif {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
              } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
              }
            }
            if {![is_register [$master getName]]} {
              $inst setDoNotTouch true
            }
          }
        }
        incr placed
      }
    }
    incr total $placed
    puts [format "report: %s, %d spare clusters at a pitch of %.1f x %.1f um, %d grid points with no register in reach" \
      $region $placed [expr {($x1 - $x0) / double($columns) / $::dbu}] [expr {($y1 - $y0) / double($rows_of_grid) / $::dbu}] $skipped]
  }
  global_connect
  puts "report: $total spare clusters of [expr {[llength $masters] + 1}] cells"
}

# Find the points that decap should stand beside first
# These are the clock gates, the tree's leaf drivers, the SRAMs' edges and the level's bus stations.
proc decap_priority_points {} {
  set points {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      lappend points [inst_center $inst]
    } elseif {[is_register $name]} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock ne "NULL"} {
        set driver [$clock getFirstOutput]
        if {$driver ne "NULL"} {
          dict set leaves [[$driver getInst] getName] [inst_center [$driver getInst]]
        }
      }
      foreach pattern $::env(DECAP_STATIONS) {
        if {[string match $pattern [$inst getName]]} {
          lappend points [inst_center $inst]
          break
        }
      }
    } elseif {[string match fakeram* $name]} {
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      set step [um 5.0]
      for {set x $x0} {$x <= $x1} {incr x $step} {
        lappend points [list $x $y0] [list $x $y1]
      }
      for {set y $y0} {$y <= $y1} {incr y $step} {
        lappend points [list $x0 $y] [list $x1 $y]
      }
    }
  }
  if {[info exists leaves]} {
    lappend points {*}[dict values $leaves]
  }
  return $points
}

# Map the Manhattan distance to the nearest priority point on a grid of 2 um bins
proc distance_map {points bin columns rows} {
  set map [lrepeat [expr {$columns * $rows}] 1000000]
  set queue {}
  foreach point $points {
    set i [expr {min($columns - 1, max(0, [lindex $point 0] / $bin))}]
    set j [expr {min($rows - 1, max(0, [lindex $point 1] / $bin))}]
    set index [expr {$j * $columns + $i}]
    if {[lindex $map $index] != 0} {
      lset map $index 0
      lappend queue $index
    }
  }
  set head 0
  while {$head < [llength $queue]} {
    set index [lindex $queue $head]
    incr head
    set value [expr {[lindex $map $index] + 1}]
    set i [expr {$index % $columns}]
    set j [expr {$index / $columns}]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows} continue
      set next [expr {$nj * $columns + $ni}]
      if {[lindex $map $next] > $value} {
        lset map $next $value
        lappend queue $next
      }
    }
  }
  return $map
}

# Insert the decap
# Each region gets DECAP_SHARE percent of its free sites in decap cells, in the gaps nearest to
# the priority points first. A gap that crosses a region's edge counts in each region by part. The rest of the gaps stay for fill. The cells are FIRM and go in
# after the last legalization and before the global route that detailed routing follows, so they
# move no logic and the router sees them.
proc insert_decaps {} {
  set db [ord::get_db]
  set decaps {}
  foreach name $::env(DECAP_CELLS) {
    lappend decaps [$db findMaster $name]
  }
  set decaps [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $decaps]
  set smallest [[lindex $decaps end] getWidth]
  set segments [row_segments]
  set site [lindex $segments 0 4]

  # Collect the taken spans on each row
  set keepouts [lmap entry [macro_boxes] {lindex $entry 1}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    dict lappend taken $y0 [list $x0 $x1]
  }

  # Collect the gaps of each region
  set regions [level_regions]
  foreach segment $segments {
    lassign $segment y sx0 sx1 orient site_width y1
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set cursor $sx0
    foreach span [concat $spans [list [list $sx1 $sx1]]] {
      lassign $span x0 x1
      if {$x0 > $cursor} {
        set gap_x0 $cursor
        set gap_x1 [expr {min($x0, $sx1)}]
        if {$gap_x1 - $gap_x0 >= $smallest} {
          set inside 1
          foreach box $keepouts {
            if {[boxes_overlap [list $gap_x0 $y $gap_x1 $y1] $box]} {
              set inside 0
              break
            }
          }

          # Split the gap at the region edges
          if {$inside} {
            foreach entry $regions {
              lassign $entry region box
              lassign $box bx0 by0 bx1 by1
              if {$y < $by0 || $y1 > $by1} continue
              set part_x0 [expr {max($gap_x0, $bx0)}]
              set part_x0 [expr {$part_x0 + ($sx0 - $part_x0) % $site_width}]
              set part_x1 [expr {min($gap_x1, $bx1)}]
              if {$part_x1 - $part_x0 >= $smallest} {
                set center [list [expr {($part_x0 + $part_x1) / 2}] [expr {($y + $y1) / 2}]]
                dict lappend gaps $region [list $part_x0 $part_x1 $y $orient $center]
              }
            }
          }
        }
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }

  # Order the gaps by their distance from the priority points
  set bin [um 2.0]
  lassign [box_of [$::block getDieArea]] dx0 dy0 dx1 dy1
  set columns [expr {$dx1 / $bin + 1}]
  set rows [expr {$dy1 / $bin + 1}]
  set map [distance_map [decap_priority_points] $bin $columns $rows]
  set height [expr {[lindex $segments 0 5] - [lindex $segments 0 0]}]
  set total 0.0
  foreach entry $regions {
    lassign $entry region box
    if {![dict exists $gaps $region]} {
      puts "report: $region, no free sites"
      continue
    }
    set free 0
    set ranked {}
    foreach gap [dict get $gaps $region] {
      lassign $gap gap_x0 gap_x1 y orient center
      incr free [expr {$gap_x1 - $gap_x0}]
      set index [expr {([lindex $center 1] / $bin) * $columns + [lindex $center 0] / $bin}]
      lappend ranked [list [lindex $map $index] {*}$gap]
    }
    set target [expr {$free * $::env(DECAP_SHARE) / 100.0}]
    set filled 0
    set count 0
    foreach gap [lsort -integer -index 0 [lsort -integer -index 3 [lsort -integer -index 1 $ranked]]] {
      if {$filled >= $target} break
      lassign $gap rank x x1 y orient
      foreach master $decaps {
        while {$x + [$master getWidth] <= $x1 && $filled < $target} {
          set inst [odb::dbInst_create $::block $master decap_${region}_$count]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          incr x [$master getWidth]
          incr filled [$master getWidth]
          incr count
        }
      }
    }
    set area [expr {$filled * double($height) / $::dbu / $::dbu}]
    set total [expr {$total + $area}]
    puts [format "report: %s, %d decap cells, %.1f um2 of %.1f um2 free" $region $count $area \
      [expr {$free * double($height) / $::dbu / $::dbu}]]
  }
  global_connect
  check_placement
  puts [format "report: %.1f um2 of decap" $total]
}
