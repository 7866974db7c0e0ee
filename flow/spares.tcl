# Spare cells for metal-only changes

# cluster contents, one list a row of role and cell
# The tie leads the first row, one site after a tap or an obstacle, and the flop follows one site
# after it, so that no cell can ever abut the tie (npc.2).
set spare_library sky130_fd_sc_hd__
set spare_rows {
  {tie conb_1 flop dfrtp_2}
  {mux mux2_2 nand nand2_2 inv inv_2 and and2_4}
}
# The flop's reset is held asserted, so that its Q is 0 from time zero in a four-state
# simulation, and its clock is held low.
set spare_low_pins {D CLK RESET_B}
set spare_tie_fanout 8

# Every sampled point of the free rows lies within this Manhattan distance of a cluster centre.
# Points are 10 um apart along every other row, which leaves any cell at most 8 um more, so the
# 200 um reach is drawn at 192 um.
set spare_reach 192.0
set spare_sample_step 10.0
set spare_sample_rows 2

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set spare_rows_db [$spare_block getRows]
set site_dbu [[[lindex $spare_rows_db 0] getSite] getWidth]
set row_dbu [[[lindex $spare_rows_db 0] getSite] getHeight]
set grid_x [tcl::mathfunc::min {*}[lmap row $spare_rows_db { lindex [$row getOrigin] 0 }]]
set grid_y [tcl::mathfunc::min {*}[lmap row $spare_rows_db { lindex [$row getOrigin] 1 }]]

# merged intervals of sites, sorted
proc spare_merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# intervals less the blocked ones, both merged and sorted
proc spare_subtract {intervals blocked} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    foreach block $blocked {
      lassign $block block_low block_high
      if {$block_high <= $low} continue
      if {$block_low >= $high} break
      if {$block_low > $low} {
        lappend result [list $low $block_low]
      }
      set low [expr {max($low, $block_high)}]
    }
    if {$low < $high} {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc spare_box {dbbox} {
  return [list [$dbbox xMin] [$dbbox yMin] [$dbbox xMax] [$dbbox yMax]]
}

# the levels (rows) and the sites that a box in database units touches
proc spare_box_levels {box} {
  global grid_x grid_y site_dbu row_dbu
  lassign $box x0 y0 x1 y1
  set first [expr {int(floor(double($y0 - $grid_y) / $row_dbu))}]
  set last [expr {int(ceil(double($y1 - $grid_y) / $row_dbu)) - 1}]
  set levels {}
  for {set level $first} {$level <= $last} {incr level} {
    lappend levels $level
  }
  return [list $levels [list [expr {int(floor(double($x0 - $grid_x) / $site_dbu))}] \
    [expr {int(ceil(double($x1 - $grid_x) / $site_dbu))}]]]
}

# rows by level
set segments [dict create]
set row_orient [dict create]
foreach row $spare_rows_db {
  lassign [$row getOrigin] x y
  if {($x - $grid_x) % $site_dbu || ($y - $grid_y) % $row_dbu || [$row getSpacing] != $site_dbu} {
    error "spares: row [$row getName] is off the site grid"
  }
  set level [expr {($y - $grid_y) / $row_dbu}]
  set first [expr {($x - $grid_x) / $site_dbu}]
  dict lappend segments $level [list $first [expr {$first + [$row getSiteCount]}]]
  dict set row_orient $level [$row getOrient]
}

# macros with their halos, and hard blockages
set hard_boxes {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
  set halo [expr {round($macro_halo * $spare_dbu)}]
  set sides [list $halo $halo $halo $halo]
  if {[$inst getHalo] ne "NULL"} {
    set sides [lmap side $sides own [spare_box [$inst getHalo]] { expr {max($side, $own)} }]
  }
  lassign $sides left bottom right top
  lappend hard_boxes [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}
set soft_boxes {}
foreach blockage [$spare_block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  if {[$blockage isSoft]} {
    lappend soft_boxes [spare_box [$blockage getBBox]]
  } else {
    lappend hard_boxes [spare_box [$blockage getBBox]]
  }
}

# fences and other regions: a cluster lies wholly outside them, or wholly in one and in its group
set region_boxes {}
foreach region [$spare_block getRegions] {
  if {[$region getRegionType] eq "SUGGESTED"} continue
  foreach dbbox [$region getBoundaries] {
    lappend region_boxes [list {*}[spare_box $dbbox] $region]
  }
}

# open sites of each level, the rows less the hard boxes, and free sites, less the cells placed
set hard_blocked [dict create]
foreach box $hard_boxes {
  lassign [spare_box_levels $box] levels sites
  foreach level $levels {
    dict lappend hard_blocked $level $sites
  }
}
set placed_blocked [dict create]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [spare_box_levels [spare_box [$inst getBBox]]] levels sites
  foreach level $levels {
    dict lappend placed_blocked $level $sites
  }
}
set open_sites [dict create]
set free_sites [dict create]
dict for {level intervals} $segments {
  set hard [expr {[dict exists $hard_blocked $level] ? [spare_merge [dict get $hard_blocked $level]] : {}}]
  set open [spare_subtract [spare_merge $intervals] $hard]
  dict set open_sites $level $open
  set placed [expr {[dict exists $placed_blocked $level] ? [spare_merge [dict get $placed_blocked $level]] : {}}]
  dict set free_sites $level [spare_subtract $open $placed]
}

proc spare_region_at {x y} {
  foreach box $::region_boxes {
    lassign $box x0 y0 x1 y1 region
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $region
    }
  }
  return NULL
}

proc spare_soft_at {x y} {
  foreach box $::soft_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# sampled points of the open rows in um, south to north, with a kind: 0 free, 1 under a soft
# blockage, 2 in a region; one in eight is a candidate for a first anchor
set sample_x {}
set sample_y {}
set sample_kind {}
set sample_candidate {}
set step_sites [expr {max(1, round($spare_sample_step * $spare_dbu / $site_dbu))}]
foreach level [lsort -integer [dict keys $open_sites]] {
  if {$level % $spare_sample_rows != $spare_sample_rows / 2} continue
  set y [expr {$grid_y + ($level + 0.5) * $row_dbu}]
  foreach interval [dict get $open_sites $level] {
    lassign $interval low high
    set sites {}
    for {set site $low} {$site < $high} {incr site $step_sites} {
      lappend sites $site
    }
    if {[lindex $sites end] != $high - 1} {
      lappend sites [expr {$high - 1}]
    }
    set candidate_level [expr {$level % (4 * $spare_sample_rows) == $spare_sample_rows / 2}]
    foreach site $sites step [lsearch -all $sites *] {
      set x [expr {$grid_x + ($site + 0.5) * $site_dbu}]
      lappend sample_candidate [expr {$candidate_level && ($step % 2 == 0 || $step == [llength $sites] - 1)}]
      lappend sample_x [expr {$x / $spare_dbu}]
      lappend sample_y [expr {$y / $spare_dbu}]
      lappend sample_kind [expr {[spare_region_at $x $y] ne "NULL" ? 2 : [spare_soft_at $x $y]}]
    }
  }
}
if {![llength $sample_x]} {
  error "spares: no free row to sample"
}
puts "spares: [llength $sample_x] points of the free rows sampled"

# first and last sampled point within reach in y
proc spare_window {y} {
  global sample_y spare_reach
  set first [expr {[lsearch -bisect -real $sample_y [expr {$y - $spare_reach - 1e-6}]] + 1}]
  set last [lsearch -bisect -real $sample_y [expr {$y + $spare_reach}]]
  return [list $first $last]
}

# indices of the sampled points within reach of a point
proc spare_covered {x y} {
  global sample_x sample_y spare_reach
  lassign [spare_window $y] first last
  set covered {}
  set index $first
  foreach sx [lrange $sample_x $first $last] sy [lrange $sample_y $first $last] {
    if {abs($sx - $x) + abs($sy - $y) <= $spare_reach} {
      lappend covered $index
    }
    incr index
  }
  return $covered
}

# distance of every sampled point to the nearest of the centres, Inf beyond reach
proc spare_distances {centres} {
  global sample_x sample_y
  set distances [lrepeat [llength $sample_x] Inf]
  foreach centre $centres {
    lassign $centre x y
    lassign [spare_window $y] first last
    set index $first
    foreach sx [lrange $sample_x $first $last] sy [lrange $sample_y $first $last] {
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < [lindex $distances $index]} {
        lset distances $index $distance
      }
      incr index
    }
  }
  return $distances
}

# nearest sampled point to a target: a free one close by, else one under a soft blockage, else
# one in a region
proc spare_anchor {x y} {
  global sample_x sample_y sample_kind spare_reach
  set best {Inf Inf Inf}
  foreach sx $sample_x sy $sample_y kind $sample_kind {
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < [lindex $best $kind]} {
      lset best $kind $distance
      set found($kind) [list $sx $sy]
    }
  }
  if {[lindex $best 0] <= 0.3 * $spare_reach} {
    return $found(0)
  }
  if {min([lindex $best 0], [lindex $best 1]) <= 0.5 * $spare_reach} {
    return $found([expr {[lindex $best 0] <= [lindex $best 1] ? 0 : 1}])
  }
  return $found([lindex [lsort -real -indices $best] 0])
}

# first anchors by greedy cover
# A diamond of the reach is a square in the coordinates x + y and x - y. The sampled points are
# counted in bins of those, so that a candidate's gain is a sum over the bins wholly inside its
# square. Candidates under a soft blockage gain a fifth less, and none lies in a region.
set bin_size 10.0
array set uncovered {}
set bin_u [lmap x $sample_x y $sample_y { expr {int(floor(($x + $y) / $bin_size))} }]
set bin_v [lmap x $sample_x y $sample_y { expr {int(floor(($x - $y) / $bin_size))} }]
foreach u $bin_u v $bin_v {
  incr uncovered($u,$v)
}
set u_low [tcl::mathfunc::min {*}$bin_u]
set v_low [tcl::mathfunc::min {*}$bin_v]
set u_count [expr {[tcl::mathfunc::max {*}$bin_u] - $u_low + 1}]
set v_count [expr {[tcl::mathfunc::max {*}$bin_v] - $v_low + 1}]

# bins wholly inside the square of a point, as first and last bin in u and v
proc spare_square {x y} {
  global bin_size spare_reach
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  return [list [expr {int(ceil(($u - $spare_reach) / $bin_size))}] [expr {int(floor(($u + $spare_reach) / $bin_size)) - 1}] \
    [expr {int(ceil(($v - $spare_reach) / $bin_size))}] [expr {int(floor(($v + $spare_reach) / $bin_size)) - 1}]]
}

# summed counts for the first gains
set summed_width [expr {$v_count + 1}]
set summed [lrepeat [expr {($u_count + 1) * $summed_width}] 0]
for {set i 0} {$i < $u_count} {incr i} {
  set row_sum 0
  for {set j 0} {$j < $v_count} {incr j} {
    set key [expr {$i + $u_low}],[expr {$j + $v_low}]
    if {[info exists uncovered($key)]} {
      incr row_sum $uncovered($key)
    }
    lset summed [expr {($i + 1) * $summed_width + $j + 1}] \
      [expr {[lindex $summed [expr {$i * $summed_width + $j + 1}]] + $row_sum}]
  }
}
proc spare_summed {i j} {
  global summed summed_width u_low v_low u_count v_count
  set i [expr {min(max($i - $u_low, 0), $u_count)}]
  set j [expr {min(max($j - $v_low, 0), $v_count)}]
  return [lindex $summed [expr {$i * $summed_width + $j}]]
}

proc spare_gain {index} {
  global sample_x sample_y sample_kind uncovered
  lassign [spare_square [lindex $sample_x $index] [lindex $sample_y $index]] u0 u1 v0 v1
  set gain 0
  for {set u $u0} {$u <= $u1} {incr u} {
    for {set v $v0} {$v <= $v1} {incr v} {
      if {[info exists uncovered($u,$v)]} {
        incr gain $uncovered($u,$v)
      }
    }
  }
  return [expr {[lindex $sample_kind $index] ? 0.8 * $gain : double($gain)}]
}

set queue {}
set index 0
foreach x $sample_x y $sample_y kind $sample_kind candidate $sample_candidate {
  if {$candidate && $kind < 2} {
    lassign [spare_square $x $y] u0 u1 v0 v1
    set gain [expr {[spare_summed [expr {$u1 + 1}] [expr {$v1 + 1}]] - [spare_summed $u0 [expr {$v1 + 1}]] \
      - [spare_summed [expr {$u1 + 1}] $v0] + [spare_summed $u0 $v0]}]
    lappend queue [list [expr {-($kind ? 0.8 * $gain : double($gain))}] $index]
  }
  incr index
}

# The queue holds gains that may be stale, best first. The candidate at its head is counted
# again and taken if it comes within 3% of the next one, else put back in order. The tolerance
# saves most of the recounts for a cluster or two more.
proc spare_greedy {queue} {
  global sample_x sample_y uncovered
  set anchors {}
  set head 0
  while {$head < [llength $queue]} {
    set index [lindex $queue $head 1]
    incr head
    set gain [spare_gain $index]
    if {$gain <= 0} continue
    if {$head < [llength $queue] && $gain < -0.97 * [lindex $queue $head 0]} {
      set at [lsearch -bisect -real -index 0 $queue [expr {-$gain}]]
      set queue [linsert $queue[set queue {}] [expr {max($at + 1, $head)}] [list [expr {-$gain}] $index]]
      continue
    }
    set x [lindex $sample_x $index]
    set y [lindex $sample_y $index]
    lappend anchors [list $x $y]
    lassign [spare_square $x $y] u0 u1 v0 v1
    for {set u $u0} {$u <= $u1} {incr u} {
      for {set v $v0} {$v <= $v1} {incr v} {
        unset -nocomplain uncovered($u,$v)
      }
    }
  }
  return $anchors
}
set anchors [spare_greedy [lsort -real -index 0 $queue]]

# anchors with the points in their reach, and a count of anchors for each point
proc spare_add_anchor {anchor} {
  global anchor_cover cover_count
  set covered [spare_covered {*}$anchor]
  dict set anchor_cover $anchor $covered
  foreach index $covered {
    lset cover_count $index [expr {[lindex $cover_count $index] + 1}]
  }
}

# an anchor for every point out of reach: the nearest sampled point of its kind, or the point
# itself where that is far
proc spare_fill {} {
  global cover_count sample_x sample_y anchor_cover spare_reach
  for {set index 0} {$index < [llength $cover_count]} {incr index} {
    if {[lindex $cover_count $index] > 0} continue
    set x [lindex $sample_x $index]
    set y [lindex $sample_y $index]
    set anchor [spare_anchor $x $y]
    if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) > 0.5 * $spare_reach} {
      set anchor [list $x $y]
    }
    if {![dict exists $anchor_cover $anchor]} {
      spare_add_anchor $anchor
    }
  }
}

# anchors whose points all have another anchor in reach, those that cover least first
proc spare_redundant {} {
  global anchor_cover cover_count
  set redundant {}
  foreach item [lsort -integer -index 1 [lmap {anchor covered} $anchor_cover { list $anchor [llength $covered] }]] {
    set covered [dict get $anchor_cover [lindex $item 0]]
    if {[lsearch -exact [lmap index $covered { lindex $cover_count $index }] 1] >= 0} continue
    foreach index $covered {
      lset cover_count $index [expr {[lindex $cover_count $index] - 1}]
    }
    lappend redundant [lindex $item 0]
  }
  return $redundant
}

# anchors added where points are left over, then those that add nothing dropped
set cover_count [lrepeat [llength $sample_x] 0]
set anchor_cover [dict create]
foreach anchor $anchors {
  spare_add_anchor $anchor
}
spare_fill
foreach anchor [spare_redundant] {
  dict unset anchor_cover $anchor
}
puts "spares: [dict size $anchor_cover] cluster anchors"

# widths in sites
set spare_widths [dict create]
foreach part $spare_rows {
  foreach {role cell} $part {
    set master [[ord::get_db] findMaster $spare_library$cell]
    if {$master eq "NULL"} {
      error "spares: no cell $spare_library$cell"
    }
    dict set spare_widths $cell [expr {[$master getWidth] / $site_dbu}]
  }
}

# One row of a cluster from a site: a tie one site after it, which must then be a free
# interval's start, and the next cell one site after the tie; the other cells in order over the
# next free sites. Returns the first site of each cell, or nothing.
proc spare_pack_row {level part start} {
  global free_sites spare_widths
  set free [dict get $free_sites $level]
  set span 2
  foreach {role cell} $part {
    incr span [dict get $spare_widths $cell]
  }
  set interval_index [lsearch -exact -index 0 $free $start]
  set sites {}
  set cursor $start
  set cells $part
  if {[string match *conb* [lindex $part 1]]} {
    if {$interval_index < 0} {
      return {}
    }
    set tie_width [dict get $spare_widths [lindex $part 1]]
    set next_width [dict get $spare_widths [lindex $part 3]]
    if {$start + $tie_width + 2 + $next_width > [lindex $free $interval_index 1]} {
      return {}
    }
    set sites [list [expr {$start + 1}] [expr {$start + $tie_width + 2}]]
    set cursor [expr {$start + $tie_width + 2 + $next_width}]
    set cells [lrange $part 4 end]
  } else {
    set interval_index 0
  }
  foreach {role cell} $cells {
    set width [dict get $spare_widths $cell]
    while {$interval_index < [llength $free]} {
      lassign [lindex $free $interval_index] low high
      set site [expr {max($cursor, $low)}]
      if {$site + $width <= $high} break
      incr interval_index
    }
    if {$interval_index >= [llength $free] || $site + $width - $start > 2 * $span} {
      return {}
    }
    lappend sites $site
    set cursor [expr {$site + $width}]
  }
  return $sites
}

# region of a placed row, NULL outside all, or mixed across a region's edge
proc spare_row_region {level part sites} {
  global grid_x grid_y site_dbu row_dbu spare_widths
  set y [expr {$grid_y + ($level + 0.5) * $row_dbu}]
  set regions {}
  foreach {role cell} $part site $sites {
    foreach edge [list $site [expr {$site + [dict get $spare_widths $cell] - 0.01}]] {
      lappend regions [spare_region_at [expr {$grid_x + $edge * $site_dbu}] $y]
    }
  }
  set regions [lsort -unique $regions]
  return [expr {[llength $regions] == 1 ? [lindex $regions 0] : "mixed"}]
}

# cluster placed nearest its anchor, in adjacent rows; returns the rows as level and sites, the
# centre in um and the region
proc spare_pack {anchor} {
  global spare_rows free_sites grid_x grid_y site_dbu row_dbu spare_dbu spare_widths
  lassign $anchor x y
  set anchor_level [expr {int(floor(($y * $spare_dbu - $grid_y) / $row_dbu))}]
  set anchor_region [spare_region_at [expr {$x * $spare_dbu}] [expr {$y * $spare_dbu}]]
  set best {}
  set best_cost Inf
  for {set offset 0} {$offset <= 24} {incr offset} {
    foreach base [list [expr {$anchor_level - 1 - $offset}] [expr {$anchor_level + $offset}]] {
      set placed {}
      set sum_x 0.0
      set sum_y 0.0
      set cells 0
      foreach part $spare_rows {
        set level [expr {$base + [llength $placed]}]
        if {![dict exists $free_sites $level]} break
        set width 0
        foreach {role cell} $part {
          incr width [dict get $spare_widths $cell]
        }
        set target [expr {round(($x * $spare_dbu - $grid_x) / $site_dbu - $width / 2.0)}]
        set starts {}
        foreach interval [dict get $free_sites $level] {
          lassign $interval low high
          set start [expr {[string match *conb* [lindex $part 1]] ? $low : min(max($target, $low), $high - 1)}]
          lappend starts [list $start [expr {abs($start - $target)}]]
        }
        set found {}
        foreach item [lrange [lsort -integer -index 1 $starts] 0 3] {
          set sites [spare_pack_row $level $part [lindex $item 0]]
          if {[llength $sites] && [spare_row_region $level $part $sites] eq $anchor_region} {
            set found $sites
            break
          }
        }
        if {![llength $found]} break
        lappend placed [list $level $found]
        foreach {role cell} $part site $found {
          set sum_x [expr {$sum_x + $site + [dict get $spare_widths $cell] / 2.0}]
          set sum_y [expr {$sum_y + $level + 0.5}]
          incr cells
        }
      }
      if {[llength $placed] != [llength $spare_rows]} continue
      set centre_x [expr {($grid_x + $sum_x / $cells * $site_dbu) / $spare_dbu}]
      set centre_y [expr {($grid_y + $sum_y / $cells * $row_dbu) / $spare_dbu}]
      set cost [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $placed [list $centre_x $centre_y] $anchor_region]
      }
    }
    if {[llength $best] && $best_cost <= $offset * $row_dbu / double($spare_dbu)} break
  }
  return $best
}

# sites taken by a cluster, with a free site on each side of a tie
proc spare_take {placed} {
  global free_sites spare_rows spare_widths
  foreach row $placed part $spare_rows {
    lassign $row level sites
    set taken {}
    foreach {role cell} $part site $sites {
      set pad [string match *conb* $cell]
      lappend taken [list [expr {$site - $pad}] [expr {$site + [dict get $spare_widths $cell] + $pad}]]
    }
    dict set free_sites $level [spare_subtract [dict get $free_sites $level] [spare_merge $taken]]
  }
}

# place the clusters, then add one wherever a point is still out of reach
set clusters {}
set pending [dict keys $anchor_cover]
for {set round 0} {$round < 10 && [llength $pending]} {incr round} {
  foreach anchor [lsort -real -index 0 [lsort -real -index 1 $pending]] {
    set cluster [spare_pack $anchor]
    if {![llength $cluster]} {
      puts [format "spares: no room for a cluster near (%.1f, %.1f)" {*}$anchor]
      continue
    }
    spare_take [lindex $cluster 0]
    lappend clusters $cluster
  }
  set cover_count [lmap distance [spare_distances [lmap cluster $clusters { lindex $cluster 1 }]] {
    expr {$distance <= $spare_reach}
  }]
  set anchor_cover [dict create]
  spare_fill
  set pending [dict keys $anchor_cover]
}
if {[llength $pending]} {
  error "spares: [llength $pending] parts of the free rows are out of reach of every cluster"
}

# clusters that add nothing once all are placed dropped
set cover_count [lrepeat [llength $sample_x] 0]
set anchor_cover [dict create]
foreach cluster $clusters {
  spare_add_anchor [lindex $cluster 1]
}
set dropped [spare_redundant]
set clusters [lmap cluster $clusters { expr {[lindex $cluster 1] in $dropped ? [continue] : $cluster} }]
set centres [lmap cluster $clusters { lindex $cluster 1 }]
set worst [tcl::mathfunc::max {*}[spare_distances $centres]]

# bank logic under each macro's south edge
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
  set y [expr {($y0 - $macro_halo * $spare_dbu - $row_dbu / 2.0) / $spare_dbu}]
  set edge_worst 0.0
  for {set x [expr {$x0 / double($spare_dbu)}]} {$x <= $x1 / double($spare_dbu)} {set x [expr {$x + $spare_sample_step}]} {
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres { expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)} }]]
    set edge_worst [expr {max($edge_worst, $nearest)}]
  }
  puts [format "spares: south edge of %s within %.1f um of a cluster" [$inst getName] $edge_worst]
}

# cells, the tie and its nets, numbered west to east
# Gates and ties are dont_touch, so that no repair resizes, buffers or removes them. The flop is
# left free, because the clock tree builder stops on a dont_touch register. It stays out of every
# repair as it is: its pins are constant and its output open, so no path or limit reaches it.
set digits [string length [expr {[llength $clusters] - 1}]]
set clusters [lsort -real -index {1 0} [lsort -real -index {1 1} $clusters]]
set mix [dict create]
set number 0
foreach cluster $clusters {
  lassign $cluster placed centre region
  set prefix spare_[format %0${digits}d $number]
  set group NULL
  if {$region ne "NULL"} {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      error "spares: the region [$region getName] has no group for $prefix"
    }
    puts "spares: $prefix in the region [$region getName]"
  }
  set tie_nets [dict create]
  set loads [dict create HI 0 LO 0]
  foreach row $placed part $spare_rows {
    lassign $row level sites
    foreach {role cell} $part site $sites {
      set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $spare_library$cell] ${prefix}_$role]
      if {[string match *conb* $cell]} {
        foreach pin {HI LO} {
          dict set tie_nets $pin [odb::dbNet_create $spare_block ${prefix}_[string tolower $pin]]
          [$inst findITerm $pin] connect [dict get $tie_nets $pin]
        }
      } else {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] in $spare_low_pins} {
            set tie_pin LO
          } else {
            set tie_pin [expr {[dict get $loads HI] <= [dict get $loads LO] ? "HI" : "LO"}]
          }
          $iterm connect [dict get $tie_nets $tie_pin]
          dict incr loads $tie_pin
        }
      }
      $inst setOrient [dict get $row_orient $level]
      $inst setLocation [expr {$grid_x + $site * $site_dbu}] [expr {$grid_y + $level * $row_dbu}]
      $inst setPlacementStatus FIRM
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      dict incr mix $cell
    }
  }
  if {max([dict get $loads HI], [dict get $loads LO]) > $spare_tie_fanout} {
    error "spares: the tie of $prefix drives more than $spare_tie_fanout pins"
  }
  incr number
}

set total 0
dict for {cell count} $mix {
  incr total $count
}
puts "spares: [llength $clusters] clusters, $total cells ([join [lmap {cell count} $mix { list $count $cell }] {, }])"
puts [format "spares: every sampled point of the free rows within %.1f um of a cluster centre" $worst]
