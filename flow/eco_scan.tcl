# SCAN CHAIN LISTING
# The listing names each chain's flops in shift order, as the database names them, under a line with the chain's
# number, clock port and its counts of flops ahead of and behind the lockup latch.
proc read_chains {path} {
  set chains {}
  set text [open $path]
  while {[gets $text line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\d+)$} $line -> number clock plain gated]} {
      dict set chains $number [dict create clock $clock plain $plain gated $gated names {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> escaped]} {
      dict with chains $number {
        lappend names $escaped
      }
    } elseif {[string trim $line] ne ""} {
      error "$path: unread line '$line'"
    }
  }
  close $text
  return $chains
}

proc write_chains {chains path} {
  set text [open $path w]
  dict for {number chain} $chains {
    dict with chain {
      puts $text "chain $number $clock $plain $gated"
      foreach name $names {
        puts $text "  $name"
      }
    }
  }
  close $text
}

# A new flop goes right after a flop of its own clock: it takes that flop's successor's scan input (the
# data input of a lockup latch), and the successor takes the new flop's output. A flop at the end of its chain keeps its place there, since
# the port side of the chain stays as released.
proc insert_in_chain {chains after inst} {
  set block [ord::get_db_block]
  dict for {number chain} $chains {
    set names [dict get $chain names]
    set position [lsearch -exact $names $after]
    if {$position < 0} {
      continue
    }
    if {$position == [llength $names] - 1} {
      error "$after ends chain $number; no flop follows it"
    }
    set next [$block findInst [lindex $names [expr {$position + 1}]]]
    set next_scan [$next findITerm SCD]
    if {$next_scan eq "NULL"} {
      set next_scan [$next findITerm D]
    }
    set feed [$next_scan getNet]
    $next_scan disconnect
    [$inst findITerm SCD] connect $feed
    $next_scan connect [[$inst findITerm Q] getNet]
    dict set chains $number names [linsert $names [expr {$position + 1}] [$inst getName]]
    set part [expr {$position < [dict get $chain plain] ? "plain" : "gated"}]
    dict set chains $number $part [expr {[dict get $chain $part] + 1}]
    return $chains
  }
  error "$after is on no scan chain"
}
