# scan_chains.tcl OUT.args CHAINS PARTITION_REPORT [TOP_REPORT PARTITION_COPIES]
# Turns the flow's chain reports into the scan bench's plusargs. Every stage
# of a chain inverts, since the scan flops have only QN, and so does an
# inverter at its start, so a chain repeats its input inverted when the two
# add up to an odd count.
lassign $argv out chains partition_report top_report copies

proc read_report {path} {
  set file [open $path]
  set found {}
  while {[gets $file line] >= 0} {
    if {[string match "  *" $line]} {
      continue
    }
    if {![regexp {^chain scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) supply (\S+) length (\d+) start (inverter|none)$} \
          $line -> in out clock supply length start]} {
      error "scan chains: unread line in $path: $line"
    }
    if {$in != $out} {
      error "scan chains: scan_in\[$in\] ends at scan_out\[$out\] in $path"
    }
    dict set found $in [list $length [expr {($length + ($start eq "inverter")) % 2}] $clock]
  }
  close $file
  if {![dict size $found]} {
    error "scan chains: no chain in $path"
  }
  return $found
}

set partition [read_report $partition_report]
if {$top_report eq ""} {
  set all $partition
} else {
  # Partition p chain c is top chain 2p+c, through the clamp, which adds no stage.
  set all [read_report $top_report]
  set per_copy [dict size $partition]
  for {set p 0} {$p < $copies} {incr p} {
    dict for {c chain} $partition {
      set index [expr {$per_copy * $p + $c}]
      if {[dict exists $all $index]} {
        error "scan chains: top chain $index is also a partition chain"
      }
      dict set all $index $chain
    }
  }
}

set file [open $out w]
for {set i 0} {$i < $chains} {incr i} {
  if {![dict exists $all $i]} {
    error "scan chains: no report has chain $i"
  }
  lassign [dict get $all $i] length invert clock
  puts $file "+chain_length$i=$length +chain_invert$i=$invert"
  puts "scan chain $i: $length flops on $clock, [expr {$invert ? "inverted" : "not inverted"}] at scan_out"
}
if {[dict size $all] != $chains} {
  error "scan chains: the reports have [dict size $all] chains, not $chains"
}
close $file
