# Macro placement by role

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set halo $::env(MACRO_HALO)

# Find the macros and their roles
# Roles follow from the master, and for the register files from the unit that holds them. Indexes come from the
# generate loops in the instance names: way and parity for a bank, way for a tag, position in the image store. The
# two fill buffer halves are taken in the order of their names.
proc indexes {inst} {
  regexp -all -inline {\d+} [$inst getName]
}

set banks {}
set tags {}
set fill_buffer {}
set image_store {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeram_256x128 {
      set index [indexes $inst]
      if {[llength $index] >= 2} {
        lassign $index way parity
      } else {
        set way [expr {[lindex $index 0] / 2}]
        set parity [expr {[lindex $index 0] % 2}]
      }
      dict set banks "$parity $way" $inst
    }
    fakeram_32x46 {
      dict set tags [lindex [indexes $inst] 0] $inst
    }
    fakeregfile_64x64 {
      if {[string match "$::env(FILL_BUFFER_SCOPE).*" $name]} {
        dict set fill_buffer $name $inst
      } elseif {[string match "$::env(IMAGE_STORE_SCOPE).*" $name]} {
        dict set image_store [lindex [indexes $inst] 0] $inst
      } else {
        error "Macros: register file $name is neither fill buffer nor image store"
      }
    }
  }
}
foreach {role count} [list banks 8 tags 4 fill_buffer 2 image_store 8] {
  if {[dict size [set $role]] != $count} {
    error "Macros: found [dict size [set $role]] of $count $role"
  }
}
set fill_buffer [lmap name [lsort [dict keys $fill_buffer]] { dict get $fill_buffer $name }]
set fill_buffer [dict create 0 [lindex $fill_buffer 0] 1 [lindex $fill_buffer 1]]

proc size {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[lindex [dict values $insts] 0] getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [size $banks] bank_width bank_height
lassign [size $tags] tag_width tag_height
lassign [size $image_store] file_width file_height

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Image store on the east edge
# Stacked macros stand a little apart, because placement moves each onto the routing tracks. Two columns of four
# face a channel that holds the write queues and the drain. The east column abuts the core
# edge, and the unit bus wires cross it above M4.
set store_channel $::env(STORE_CHANNEL)
set store_right_x [expr {$core_right - $file_width}]
set store_left_x [snap [expr {$store_right_x - $store_channel - $file_width}] $site_width]
set stack_pitch [expr {ceil(($file_height + $::env(STACK_GAP)) / $row_height) * $row_height}]
set store_y [snap [expr {$core_bottom + ($core_top - $core_bottom - 3 * $stack_pitch - $file_height) / 2}] $row_height]
foreach index [lsort -integer [dict keys $image_store]] {
  set column [expr {$index / 4}]
  set y [expr {$store_y + ($index % 4) * $stack_pitch}]
  if {$column == 0} {
    put [dict get $image_store $index] $store_left_x $y MY
  } else {
    put [dict get $image_store $index] $store_right_x $y R0
  }
}

# Data banks along the south edge
# Each pair of one parity faces a channel where the first 2:1 of the way select sits: the west bank of a pair has
# its pins on its east edge (R180), the east bank on its west edge (MX). Both are flipped so that the read data pins
# in the lower 37 um of the bank come to the top, next to the aligner. Pairs abut back to back, even banks of ways 0
# to 3 first, then the odd banks. The channels take what the west region does not need, up to a limit.
set bank_room [expr {$store_left_x - $::env(BANK_STORE_GAP) - $core_left - $::env(WEST_WIDTH)}]
set bank_channel [expr {($bank_room - 8 * $bank_width) / 4}]
if {$bank_channel > $::env(BANK_CHANNEL_MAX)} {
  set bank_channel $::env(BANK_CHANNEL_MAX)
}
if {$bank_channel < $::env(BANK_CHANNEL_MIN)} {
  error [format "Macros: bank channels of %.2f um are below the least of %.2f um" $bank_channel $::env(BANK_CHANNEL_MIN)]
}
set bank_channel [snap $bank_channel $site_width]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set banks_left [snap [expr {$store_left_x - $::env(BANK_STORE_GAP) - 4 * $pair_width}] $site_width]
set channels {}
set pair 0
foreach parity {0 1} {
  foreach ways {{0 1} {2 3}} {
    set x [expr {$banks_left + $pair * $pair_width}]
    lassign $ways west_way east_way
    put [dict get $banks "$parity $west_way"] $x $core_bottom R180
    put [dict get $banks "$parity $east_way"] [expr {$x + $bank_width + $bank_channel}] $core_bottom MX
    lappend channels [expr {$x + $bank_width}]
    incr pair
  }
}
set banks_top [expr {$core_bottom + $bank_height}]
set banks_middle [expr {$banks_left + 2 * $pair_width}]

# Tags at the centre above the banks
# The four tags stand in two columns around the compare logic, over the point where the even and odd halves of the
# way select meet the aligner register. Ways 0 and 2 face east (MY), ways 1 and 3 face west (R0).
set tag_channel $::env(TAG_CHANNEL)
set band [expr {$core_top - $banks_top}]
set tags_y [snap [expr {$banks_top + ($band - 2 * $tag_height - $::env(STACK_GAP)) / 2}] $row_height]
foreach way [lsort -integer [dict keys $tags]] {
  set y [expr {$tags_y + ($way / 2) * ceil(($tag_height + $::env(STACK_GAP)) / $row_height) * $row_height}]
  if {$way % 2 == 0} {
    put [dict get $tags $way] [snap [expr {$banks_middle - $tag_channel / 2 - $tag_width}] $site_width] $y MY
  } else {
    put [dict get $tags $way] [snap [expr {$banks_middle + $tag_channel / 2}] $site_width] $y R0
  }
}

# Fill buffer at the north edge, over the first bank pair
# Its two halves face a channel with the fill control, under the AXI pins and west of the tags. The channel is as
# wide as the image store's unless FILL_CHANNEL sets it.
set fill_channel [expr {[info exists ::env(FILL_CHANNEL)] ? $::env(FILL_CHANNEL) : $store_channel}]
set fill_middle [expr {$banks_left + $pair_width / 2}]
set fill_y [expr {floor(($core_top - $file_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
foreach index [lsort -integer [dict keys $fill_buffer]] {
  if {$index == 0} {
    put [dict get $fill_buffer $index] [snap [expr {$fill_middle - $fill_channel / 2 - $file_width}] $site_width] $fill_y MY
  } else {
    put [dict get $fill_buffer $index] [snap [expr {$fill_middle + $fill_channel / 2}] $site_width] $fill_y R0
  }
}

# Halos around every macro, within the core
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Soft blockages over the bank channel mouths
# All wires of a channel leave through its top. Ordinary cells stay off the first rows above it, while the mux rows
# inside the channel, beside the read pins, stay open; repair buffers may still go there.
foreach channel_x $channels {
  set blockage [odb::dbBlockage_create $block [expr {round(($channel_x + $halo) * $dbu)}] \
    [expr {round(($banks_top + $halo) * $dbu)}] [expr {round(($channel_x + $bank_channel - $halo) * $dbu)}] \
    [expr {round(($banks_top + $halo + $::env(MOUTH_DEPTH)) * $dbu)}]]
  $blockage setSoft
}

puts [format "Macros: bank channels %.2f um, west region %.2f um, tags at y %.2f, image store at x %.2f" \
  $bank_channel [expr {$banks_left - $core_left}] $tags_y $store_left_x]
