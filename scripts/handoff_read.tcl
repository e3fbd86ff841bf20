# Any warning of the reader or the linker means that a view does not fit the others.
proc read_quietly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $result
  }
  if {[regexp -line {^Warning.*$} $log line]} {
    error "[lindex $args 0]: $line"
  }
}
