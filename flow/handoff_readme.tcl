# README beside the hand-off views, with figures read from the views
#   tclsh flow/handoff_readme.tcl HANDOFF_DIR DESIGN

lassign $argv views design

set file [open $views/$design.lef]
set lef [read $file]
close $file
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $lef -> width height
set pins [expr {[regexp -all {\n  PIN } $lef] - 2}]

set chains 0
set longest 0
set file [open $views/${design}_scan_chains.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "#" && [lindex $line 1] eq "chain" && [string is integer -strict [lindex $line 2]]} {
    incr chains
    set longest [expr {max($longest, [lindex $line 6])}]
  }
}
close $file

proc spoken {items} {
  if {[llength $items] < 2} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

# Timing models, one row a mode
set liberty_rows {}
set listed {}
foreach mode {func bist shift} {
  set files {}
  set corners {}
  foreach corner {SS TT FF} {
    set name ${design}_${mode}_[string tolower $corner].lib
    if {[file exists $views/$name]} {
      lappend files $name
      lappend corners $corner
    }
  }
  if {[llength $files]} {
    lappend liberty_rows "Liberty ($mode)" [join $files {, }] "Port timing in $mode mode at [spoken $corners]"
    lappend listed {*}$files
  }
}
set unlisted [lmap path [glob -nocomplain $views/${design}_*.lib] {
  if {[file tail $path] in $listed} continue
  file tail $path
}]
if {[llength $listed] == 0 || [llength $unlisted]} {
  error "no timing models in $views, or models of no mode and corner: $unlisted"
}

set rows [list \
  GDS $design.gds "The flow's stream-out of the final layout" \
  LEF $design.lef "Abstract of $width x $height um: $pins signal pins, VDD and VSS on M9, the M7 bands open" \
  {*}$liberty_rows \
  Netlist $design.v "Verilog of the final layout, scan chains stitched, fill and tap cells included" \
  SPEF "${design}_ss.spef, ${design}_tt.spef, ${design}_ff.spef" "Parasitics of the final layout" \
  SDC "${design}_func.sdc, ${design}_bist.sdc, ${design}_shift.sdc" "Constraints of each mode on the final layout" \
  "Scan order" ${design}_scan_chains.txt "$chains chains of at most $longest flops, traced through the SI pins" \
  "BIST schedule" bist_schedule.rst "The schedule section of the integration notes"]
set view_width 4
set file_width 5
foreach {view files content} $rows {
  set view_width [expr {max($view_width, [string length $view])}]
  set file_width [expr {max($file_width, [string length $files])}]
}
set rule "[string repeat = $view_width] [string repeat = $file_width] [string repeat = 40]"
set table [list $rule [format "%-*s %-*s %s" $view_width View $file_width Files Content] $rule]
foreach {view files content} $rows {
  lappend table [format "%-*s %-*s %s" $view_width $view $file_width $files $content]
}
lappend table $rule

set readme [open $views/README.txt w]
puts $readme "$design hand-off views
[string repeat = [string length "$design hand-off views"]]

These views of the $design block are written by make handoff from the final layout of the
flow, and make handoff-check reads each of them back.

[join $table \n]

SRAM abstracts
--------------

The 47 SRAMs are the platform's fakeram macros (fakeram_256x128, fakeram_256x64,
fakeram7_256x32 and fakeram7_256x34). The kit gives each one a LEF abstract and a
typical Liberty view, and no layout. They stand in $design.gds as empty cells under their
own names, so the stream is not a complete layout at the macros. Their timing view serves
every corner with twice the cells' derate, so every figure on a path through a macro is
an estimate.

Timing models
-------------

There is a model for each mode at SS, for setup at the top level, and at FF, for hold,
and one of the func mode at TT. Each was written in a session of its own at one corner,
from the mode's SDC without its set_driving_cell lines. Setup and hold arcs include the
SDC's derates but not its clock uncertainty, and delay arcs are nominal. The top level
therefore applies its own derate to the delay arcs and its own uncertainty to every
check. The ports bounded by set_max_delay -ignore_clock_latency (scan_in, bist_start,
core_rst_n, bist_done and bist_fail) keep that bound only in the SDC, because a model
holds the clock tree's latency inside its arcs.

Parasitics and constraints
--------------------------

The kit's extraction rules have one RC corner, so the flow extracts once and times every
corner with the same parasitics. The three SPEF files are links to that one file. The SDC
files are flat, without the procs that find the collar selects and the mean clock
arrival. Their port delays count from the clock pin of the register at the mean clock
arrival at SS (-reference_pin), as the block is signed off."
close $readme
