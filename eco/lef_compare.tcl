# Size, pins and obstructions of a macro in two abstract LEFs, in tclsh:
# tclsh eco/lef_compare.tcl MACRO FROZEN.lef ECO.lef

proc macro_views {path macro} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "\nMACRO $macro\n(.*?)\nEND $macro\n" $text -> body]} {
    puts "lef-compare: FAIL, $path has no macro $macro"
    exit 1
  }

  # Statements end at a semicolon, or are PORT, END and OBS words of their own.
  set view [dict create size {} pins {} obstructions {}]
  set pin ""
  set layer ""
  set section ""
  foreach line [split $body \n] {
    set words [regexp -all -inline {\S+} [string map {; ""} $line]]
    switch -- [lindex $words 0] {
      SIZE {
        dict set view size [lrange $words 1 end]
      }
      PIN {
        set pin [lindex $words 1]
        set section pin
        dict set view pins $pin {}
      }
      OBS {
        set section obstructions
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT - POLYGON {
        set shape [list $layer {*}[lmap word $words {expr {[string is double -strict $word] ? double($word) : $word}}]]
        if {$section eq "pin"} {
          dict lappend view pins $pin $shape
        } elseif {$section eq "obstructions"} {
          dict lappend view obstructions $layer [lrange $shape 1 end]
        }
      }
      DIRECTION - USE {
        if {$section eq "pin"} {
          dict lappend view pins $pin $words
        }
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} {
          set section ""
        } elseif {$section eq "obstructions" && [llength $words] == 1} {
          set section ""
        }
      }
    }
  }
  return $view
}

lassign $argv macro frozen_path eco_path
set frozen [macro_views $frozen_path $macro]
set eco [macro_views $eco_path $macro]
set differences {}

if {[dict get $frozen size] ne [dict get $eco size]} {
  lappend differences "size [dict get $frozen size] against [dict get $eco size]"
}
foreach kind {pins obstructions} {
  set was [dict get $frozen $kind]
  set now [dict get $eco $kind]
  foreach name [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
    if {![dict exists $now $name]} {
      lappend differences "$kind: $name is gone"
    } elseif {![dict exists $was $name]} {
      lappend differences "$kind: $name is new"
    } elseif {[lsort [dict get $was $name]] ne [lsort [dict get $now $name]]} {
      lappend differences "$kind: $name differs"
    }
  }
}

foreach difference [lrange $differences 0 9] {
  puts "lef-compare: $difference"
}
set summary "[dict size [dict get $frozen pins]] pins, obstructions on [dict size [dict get $frozen obstructions]] layers"
if {[llength $differences]} {
  set count [llength $differences]
  puts "lef-compare: FAIL, $eco_path differs from $frozen_path in $count [expr {$count == 1 ? "place" : "places"}] ($summary)"
  exit 1
}
puts "lef-compare: PASS, $eco_path has the size ([dict get $frozen size]), pins and obstructions of $frozen_path ($summary)"
