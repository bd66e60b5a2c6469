# LEF reading

# Positions may differ by the kit's manufacturing grid
set lef_tolerance 0.005

# Read a LEF file into its macros' size, pins and obstructions. A
# statement that the reader does not know stops the check.
proc read_lef {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set macros {}
  set context {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} [string trimright $line { ;}]]
    set keyword [lindex $words 0]
    switch -- [lindex $context end],$keyword {
      ,VERSION - ,BUSBITCHARS - ,DIVIDERCHAR - ,UNITS - UNITS,DATABASE - ,PROPERTYDEFINITIONS {
        if {$keyword in {UNITS PROPERTYDEFINITIONS}} {
          lappend context $keyword
        }
      }
      UNITS,END - PROPERTYDEFINITIONS,END {
        set context [lrange $context 0 end-1]
      }
      ,MACRO {
        set macro [lindex $words 1]
        dict set macros $macro {size {} pins {} obstructions {}}
        lappend context MACRO
      }
      MACRO,FOREIGN - MACRO,CLASS - MACRO,ORIGIN - MACRO,SYMMETRY - MACRO,SITE {}
      MACRO,SIZE {
        dict set macros $macro size [list [lindex $words 1] [lindex $words 3]]
      }
      MACRO,PIN {
        set pin [lindex $words 1]
        dict set macros $macro pins $pin {direction {} use {} shapes {}}
        lappend context PIN
      }
      PIN,DIRECTION - PIN,USE {
        dict set macros $macro pins $pin [string tolower $keyword] [lindex $words 1]
      }
      PIN,SHAPE - PIN,ANTENNAGATEAREA - PIN,ANTENNADIFFAREA - PIN,ANTENNAMODEL - PIN,ANTENNAPARTIALMETALAREA {}
      PIN,PORT {
        lappend context PORT
      }
      PORT,LAYER - OBS,LAYER {
        set layer [lindex $words 1]
      }
      PORT,RECT - OBS,RECT {
        set box [lrange $words 1 4]
        if {[llength $box] != 4 || 0 in [lmap value $box {string is double -strict $value}]} {
          error "$file line $number: a rectangle of four numbers, not $line"
        }
        if {[lindex $context end] eq "PORT"} {
          dict with macros $macro pins $pin {
            lappend shapes [list $layer {*}$box]
          }
        } else {
          dict with macros $macro {
            lappend obstructions [list $layer {*}$box]
          }
        }
      }
      PORT,END {
        set context [lrange $context 0 end-1]
      }
      PIN,END {
        if {[lindex $words 1] ne $pin} {
          error "$file line $number: END of $pin expected"
        }
        set context [lrange $context 0 end-1]
      }
      MACRO,OBS {
        lappend context OBS
      }
      OBS,END {
        set context [lrange $context 0 end-1]
      }
      MACRO,END {
        set context [lrange $context 0 end-1]
      }
      ,END {
        if {[lindex $words 1] ne "LIBRARY"} {
          error "$file line $number: END LIBRARY expected"
        }
      }
      default {
        error "$file line $number is not read: $line"
      }
    }
  }
  if {[llength $context]} {
    error "$file ends inside [lindex $context end]"
  }
  return $macros
}

# The die edges that a box touches
proc edges {box width height} {
  lassign $box x1 y1 x2 y2
  set found {}
  if {$x1 <= $::lef_tolerance} {
    lappend found west
  }
  if {$x2 >= $width - $::lef_tolerance} {
    lappend found east
  }
  if {$y1 <= $::lef_tolerance} {
    lappend found south
  }
  if {$y2 >= $height - $::lef_tolerance} {
    lappend found north
  }
  return $found
}

