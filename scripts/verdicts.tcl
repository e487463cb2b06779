# ============================================================================
# verdicts.tcl : report lines, verdicts and open items of project checks
# ============================================================================

set verdict_failures 0
set verdict_open     {}
set report_stream    ""

# ---------------------------------------------------------------- open items
# A miss listed in signoff/pending under the check's key is reported as
# OPEN and does not fail the run. A listed key that passes fails as STALE,
# so that the list never outlives its miss. Damaged runs ignore the list.
proc read_open_items {prefix} {
  set ::verdict_open {}
  if {[info exists ::env(CHECK_DAMAGE)] || ![file exists signoff/pending]} {
    return
  }
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key] && [string match $prefix.* $key]} {
      lappend ::verdict_open $key
    }
  }
  close $stream
}

# ---------------------------------------------------------------- report file
proc open_report {path} {
  file mkdir [file dirname $path]
  set ::report_stream [open $path w]
}

proc close_report {} {
  if {$::report_stream ne ""} {
    close $::report_stream
    set ::report_stream ""
  }
}

proc out {{text ""}} {
  puts $text
  if {$::report_stream ne ""} {
    puts $::report_stream $text
  }
}

set started [clock seconds]

proc section {title} {
  puts "\[[expr {[clock seconds] - $::started}] s\]"
  out ""
  out "# [string repeat - 72]"
  out "# $title"
  out "# [string repeat - 72]"
}

# ---------------------------------------------------------------- tables
proc row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%-*s " $width $value]
  }
  out [string trimright $line]
}

proc rule {widths} {
  set line ""
  foreach width $widths {
    append line "[string repeat - $width] "
  }
  out [string trimright $line]
}

# ---------------------------------------------------------------- verdicts
proc verdict {key ok detail} {
  set listed [expr {$key in $::verdict_open}]
  if {$ok && $listed} {
    set word STALE
  } elseif {$ok} {
    set word PASS
  } elseif {$listed} {
    set word OPEN
  } else {
    set word FAIL
  }
  if {$word in {FAIL STALE}} {
    incr ::verdict_failures
  }
  out [format "%-40s %-5s %s" $key $word $detail]
  return $word
}

# A missing input stops the check before anything is judged.
proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

proc finish_checks {name} {
  if {$::verdict_failures} {
    out "$name: $::verdict_failures checks failed"
    close_report
    exit 1
  }
  out "$name: checks passed"
  close_report
}
