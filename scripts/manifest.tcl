# Manifest of the hand-off folder: each file with its size, checksum, generator and commit
# usage: tclsh scripts/manifest.tcl FOLDER
lassign $argv folder

# what makes each file, by name
set generators {
  wme.gds            "make gds: the final DEF merged with the kit's cell layouts; the SRAM macros are black boxes, since the kit has no layout for them"
  wme.lef            "make views: L-shaped abstract, obstructions cut back to the L"
  wme.v              "make views: final netlist without fill and tap cells"
  wme_ss.lib         "make views: timing model at SS, one corner loaded, constraints without driving cells"
  wme_ff.lib         "make views: timing model at FF, one corner loaded, constraints without driving cells"
  wme_ss.spef        "make views: extracted parasitics for SS (the kit has one set of rules)"
  wme_ff.spef        "make views: extracted parasitics for FF (the kit has one set of rules)"
  wme_func.sdc       "make views: functional constraints as read behind the tree"
  wme_shift.sdc      "make views: scan shift constraints as read behind the tree"
  wme_pin_order.txt  "make handoff: re-encoder pin order from the routed layout"
}

set commit [string trim [exec git rev-parse --short HEAD]]
if {[string trim [exec git status --porcelain --untracked-files=no]] ne ""} { append commit "-modified" }

puts "# manifest of the wme hand-off, written by scripts/manifest.tcl"
puts "# file, bytes, sha256, commit, generator"
set missing {}
foreach {name generator} $generators {
  set path [file join $folder $name]
  if {![file exists $path]} {
    lappend missing $name
    continue
  }
  set sum [lindex [exec sha256sum $path] 0]
  puts [format "%-18s %10d  %s  %s  %s" $name [file size $path] $sum $commit $generator]
}
if {[llength $missing]} {
  puts stderr "the hand-off lacks: [join $missing {, }]"
  exit 1
}
