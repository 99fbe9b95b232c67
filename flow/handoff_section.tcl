# One section of a reStructuredText document, which must exist and hold a table
#   tclsh flow/handoff_section.tcl DOCUMENT TITLE

lassign $argv document title
set file [open $document]
fconfigure $file -encoding utf-8
set lines [split [read $file] \n]
close $file

# Titles: a line of text under (and perhaps over) a line of one repeated punctuation
# mark at least as long. Levels follow the order in which the styles first appear.
set styles {}
set titles {}
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  set text [string trim [lindex $lines $index]]
  set under [lindex $lines [expr {$index + 1}]]
  if {$text eq "" || ![regexp {^([=\-~^*+#"'`:.])\1*$} $under -> mark] || [string length $under] < [string length $text]} {
    continue
  }
  if {[regexp {^([=\-~^*+#"'`:.])\1*$} $text]} {
    continue
  }
  set start $index
  set style $mark
  if {$index > 0 && [lindex $lines [expr {$index - 1}]] eq $under} {
    set start [expr {$index - 1}]
    set style "over$mark"
  }
  if {$style ni $styles} {
    lappend styles $style
  }
  lappend titles [list $start $text [lsearch $styles $style]]
}

set first ""
foreach entry $titles {
  lassign $entry start text level
  if {$first eq ""} {
    if {$text eq $title} {
      set first $start
      set section_level $level
    }
  } elseif {$level <= $section_level} {
    set last [expr {$start - 1}]
    break
  }
}
if {$first eq ""} {
  puts stderr "$document has no section titled '$title'"
  exit 1
}
if {![info exists last]} {
  set last [expr {[llength $lines] - 1}]
}
set section [lrange $lines $first $last]
while {[llength $section] && [string trim [lindex $section end]] eq ""} {
  set section [lrange $section 0 end-1]
}

set tables 0
foreach line $section {
  if {[regexp {^\s*(\.\. (list-|csv-)?table::|\+[-=+]+\+\s*$|=+( +=+)+\s*$)} $line]} {
    incr tables
  }
}
if {$tables == 0} {
  puts stderr "the section '$title' of $document holds no table"
  exit 1
}
fconfigure stdout -encoding utf-8
puts [join $section \n]
