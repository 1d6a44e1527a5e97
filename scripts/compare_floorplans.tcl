# Outline, top pins and SRAM places of two placed databases, which must match exactly
proc read_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR $variable is not set"
    exit 2
  }
  set path $::env($variable)
  if {![file readable $path]} {
    puts "ERROR $variable: cannot read $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "ERROR $variable: $path is not a readable database ($message)"
    exit 2
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "ERROR $variable: $path holds no block"
    exit 2
  }
  return [$chip getBlock]
}

proc microns {values} {
  global dbu
  return [join [lmap value $values {format %.3f [expr {$value / double($dbu)}]}] " "]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline, SRAMs and pins of one block
proc describe {block} {
  set result [dict create \
    dbu [$block getDbUnitsPerMicron] \
    die [corners [$block getDieArea]] \
    core [corners [$block getCoreArea]] \
    srams {} pins {}]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set result srams [$inst getName] \
      [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }

  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
      }
    }
    dict set result pins [$bterm getName] [lsort $shapes]
  }
  return $result
}

set base [describe [read_block BASE_DB]]
set final [describe [read_block FINAL_DB]]
puts "base  $::env(BASE_DB)"
puts "final $::env(FINAL_DB)"

set differences 0
proc differ {message} {
  global differences
  incr differences
  puts "DIFF $message"
}

# Units first, because every coordinate below is compared in database units
set dbu [dict get $base dbu]
if {[dict get $final dbu] != $dbu} {
  differ "database units: base $dbu, final [dict get $final dbu] per um"
  puts "floorplan comparison: $differences differences"
  exit 1
}

# Nothing to compare is a failure, not a pass
if {[dict size [dict get $base srams]] == 0 || [dict size [dict get $base pins]] == 0} {
  puts "ERROR the base has [dict size [dict get $base srams]] SRAMs and [dict size [dict get $base pins]] pins"
  exit 2
}

# Outline
foreach area {die core} {
  if {[dict get $base $area] ne [dict get $final $area]} {
    differ "$area area: base ([microns [dict get $base $area]]), final ([microns [dict get $final $area]])"
  }
}

# SRAMs
set base_srams [dict get $base srams]
set final_srams [dict get $final srams]
if {[dict size $base_srams] != [dict size $final_srams]} {
  differ "SRAM count: base [dict size $base_srams], final [dict size $final_srams]"
}
foreach name [lsort [dict keys $base_srams]] {
  if {![dict exists $final_srams $name]} {
    differ "SRAM $name: only in the base"
    continue
  }
  lassign [dict get $base_srams $name] base_master base_location base_orient
  lassign [dict get $final_srams $name] final_master final_location final_orient
  if {$base_master ne $final_master} {
    differ "SRAM $name: base $base_master, final $final_master"
  }
  if {$base_location ne $final_location || $base_orient ne $final_orient} {
    differ "SRAM $name: base at ([microns $base_location]) $base_orient, final at ([microns $final_location]) $final_orient"
  }
}
foreach name [lsort [dict keys $final_srams]] {
  if {![dict exists $base_srams $name]} {
    differ "SRAM $name: only in the final"
  }
}

# Top pins, supply pins included
set base_pins [dict get $base pins]
set final_pins [dict get $final pins]
foreach name [lsort [dict keys $base_pins]] {
  if {![dict exists $final_pins $name]} {
    differ "pin $name: only in the base"
    continue
  }
  set base_shapes [dict get $base_pins $name]
  set final_shapes [dict get $final_pins $name]
  if {$base_shapes eq $final_shapes} continue
  if {[llength $base_shapes] != [llength $final_shapes]} {
    differ "pin $name: [llength $base_shapes] shapes in the base, [llength $final_shapes] in the final"
    continue
  }
  foreach base_shape $base_shapes final_shape $final_shapes {
    if {$base_shape eq $final_shape} continue
    differ "pin $name: base [lindex $base_shape 0] ([microns [lrange $base_shape 1 end]]),\
      final [lindex $final_shape 0] ([microns [lrange $final_shape 1 end]])"
  }
}
foreach name [lsort [dict keys $final_pins]] {
  if {![dict exists $base_pins $name]} {
    differ "pin $name: only in the final"
  }
}

if {$differences > 0} {
  puts "floorplan comparison: $differences [expr {$differences == 1 ? "difference" : "differences"}]"
  exit 1
}
puts [format "floorplan comparison: passed (die %s um, core %s um, %d SRAMs, %d pins)" \
  [microns [dict get $base die]] [microns [dict get $base core]] [dict size $base_srams] [dict size $base_pins]]
