# CLOCK GATE ARCS FOR THE TIMER
# The kit's ICG cells give CLK to GCLK three arcs: a default one (rise and
# fall), a falling arc when "(ENA) + (!ENA * SE)" and a falling arc when
# "(!ENA * !SE)". With SE held at 1 by case analysis the first condition is
# true, and OpenSTA then disables the default arc (report_edges: "Disabled by
# constant"), so no rising edge reaches the registers behind the gate. The
# copy drops that condition, so the falling arc stands beside the default arc
# and the open gate passes both edges. Sign-off's timer reads the kit the same
# way. The copy is written outside the repository, and the kit file is left as
# it is.
proc clock_gate_liberty {lib_file copy_dir} {
  set text [read_text_file $lib_file]
  set gates [regexp -all -line {^\s*cell\s*\(\s*ICG\w*\s*\)} $text]
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates == 0 || $count != $gates} {
    error "$lib_file: $count conditional falling arcs mended for $gates ICG cells"
  }
  file mkdir $copy_dir
  set copy $copy_dir/[file tail $lib_file]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_text_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}
