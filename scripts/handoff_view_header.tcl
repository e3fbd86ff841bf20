# The writer's own opening line names the tool and its build, which would make a committed view differ
# between tool builds. It is replaced by the project's line.
proc replace_view_header {path header} {
  set file [open $path r]
  set lines [split [read $file] "\n"]
  close $file
  set stamp $::env(LAYOUT_STAMP)
  if {$stamp ne "" && [string first $stamp [lindex $lines 0]] >= 0} {
    set lines [lrange $lines 1 end]
  }
  set file [open $path w]
  puts $file $header
  puts -nonewline $file [join $lines "\n"]
  close $file
}
