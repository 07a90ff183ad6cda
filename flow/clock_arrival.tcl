# Latest propagated clock arrival at a pin. The pin's arrival property would
# also take data arrivals through the clock gates' enables.
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set value [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}
