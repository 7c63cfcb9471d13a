# CHANNEL WIDTH
# Every signal pin of both macros of a pair leaves on M4 into the shared channel and runs north or south in it
# on the vertical layers M3, M5 and M7 (pitches 36, 48 and 64 nm, 64 tracks per um together). About half
# of those tracks are free for these wires, after the M5 straps, the vias down to the M4 pins and detours.
# So the width is twice the pin count over 32 tracks per um: 13.1 um for two fakeregfile_128x64
# (210 pins each), 8.7 um for two fakeram_256x64 (139) and 9.5 um for two fakeregfile_32x46 (152).
proc channel_width {master} {
  upvar #0 channel_track_share share dbu dbu site_width site_width
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  set tracks_per_um 0.0
  foreach layer {M3 M5 M7} {
    set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
    set tracks_per_um [expr {$tracks_per_um + $dbu / double($pitch)}]
  }
  set width [expr {2 * $pins / ($tracks_per_um * $share)}]
  expr {ceil($width / $site_width) * $site_width}
}

# MACROS BY ROLE
# Instances of one master whose names match a pattern, in name order
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] % 2 || ![llength $found]} {
    error "expected pairs of $master matching $pattern, found [llength $found]"
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# MIRRORED PAIR
# The west macro is mirrored (MY), so both pin edges face the channel between them. Returns the east end.
proc place_pair {west east x y} {
  upvar #0 dbu dbu
  set master [$west getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set channel [channel_width $master]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  create_blockage -soft -region [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] \
    [expr {$y + [$master getHeight] / double($dbu)}]]
  expr {$x + 2 * $width + $channel}
}

# Width of a row of pairs, channels included
proc row_width {roles} {
  upvar #0 dbu dbu
  set width 0.0
  foreach role $roles {
    set master [[ord::get_db] findMaster [lindex $role 0]]
    set pairs [expr {[llength [macros_of {*}$role]] / 2}]
    set width [expr {$width + $pairs * (2 * [$master getWidth] / double($dbu) + [channel_width $master])}]
  }
  return $width
}

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

