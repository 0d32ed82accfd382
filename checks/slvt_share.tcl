# Standard cells by threshold flavour, against the SLVT limit

if {![info exists ::env(SLVT_SHARE_DB)] || ![file isfile $::env(SLVT_SHARE_DB)]} {
  puts "SLVT share: no database in SLVT_SHARE_DB"
  exit 1
}
read_db $::env(SLVT_SHARE_DB)

set limit 28.0
if {[info exists ::env(SLVT_SHARE_LIMIT)] && $::env(SLVT_SHARE_LIMIT) ne ""} {
  set limit $::env(SLVT_SHARE_LIMIT)
}
if {![string is double -strict $limit]} {
  puts "SLVT share: limit '$limit' is not a number"
  exit 1
}

# Count
# Cells with only supply pins (taps, fillers, decaps) are physical and stay out of the share.
array set count {L 0 SL 0 R 0}
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown [$master getName]
  }
}
set total [expr {$count(L) + $count(SL) + $count(R)}]

# Report
set report stdout
if {[info exists ::env(SLVT_SHARE_REPORT)]} {
  set report [open $::env(SLVT_SHARE_REPORT) w]
}
puts $report "database $::env(SLVT_SHARE_DB)"
puts $report [format "%-8s %8s %8s" flavour cells share]
foreach {name flavour} {LVT L SLVT SL RVT R} {
  set percent [expr {$total > 0 ? 100.0 * $count($flavour) / $total : 0.0}]
  puts $report [format "%-8s %8d %7.2f%%" $name $count($flavour) $percent]
}
puts $report [format "%-8s %8d" total $total]
puts $report "$physical physical cells and $macros macros not counted"

set failed 0
if {[llength $unknown] > 0} {
  puts $report "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  set failed 1
}
if {$total == 0} {
  puts $report "no standard cells found"
  set failed 1
} else {
  set share [expr {100.0 * $count(SL) / $total}]
  if {$share > $limit} {
    set failed 1
  }
  puts $report [format "SLVT share %.2f%% against a limit of %s%%: %s" $share $limit \
    [expr {$share > $limit ? "over" : "within"}]]
}
puts $report [expr {$failed ? "SLVT SHARE FAIL" : "SLVT SHARE PASS"}]
if {$report ne "stdout"} {
  close $report
}
exit $failed
