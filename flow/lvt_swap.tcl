# Each RVT cell on a path that misses setup at SS by less than the aim takes its
# LVT twin. Twins share a footprint and pin shapes, so nothing moves and no wire
# changes. Paths are read out before any edit, since an edit invalidates them.
# The capturing register and clock gates keep their cells, so that no clock
# arrival moves.
proc lvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ""
  }
  return ${stem}L
}

proc swap_to_lvt {stage aim} {
  set swapped 0
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -scenes slow -path_delay max -slack_max $aim \
      -group_path_count 2000 -endpoint_path_count 1]
    set candidates [dict create]
    foreach path $paths {
      foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set twin [lvt_twin $master]
        if {$twin ne "" && ![string match ICG* $master] && [get_lib_cells -quiet */$twin] ne ""} {
          dict set candidates [get_full_name $inst] [list $inst $twin]
        }
      }
    }
    puts "$stage: round $round, [llength $paths] setup endpoints, [dict size $candidates] cells to LVT"
    if {![dict size $candidates]} {
      break
    }
    dict for {name entry} $candidates {
      lassign $entry inst twin
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    }
    incr swapped [dict size $candidates]
  }
  return $swapped
}
