proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Latest arrival at an instance pin at the slow corner, in ns.
proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Moves the input of the leaf buffer that drives a memory's clock pin up
# the tree, past buffers only and never past a clock gate, to the net
# nearest the root that arrives at most LEAD ns before the leaf input does
# now, on a net with at most 8 loads. Returns 1 if the input moved.
proc lead_memory_clock {clock_pin lead} {
  set inst [$clock_pin getInst]
  set leaf [[driver_of [$clock_pin getNet]] getInst]
  foreach load [[$clock_pin getNet] getITerms] {
    if {![$load isOutputSignal] && [$load getInst] ne $inst} {
      error "[$inst getName]/[[$clock_pin getMTerm] getName] has no leaf buffer of its own"
    }
  }
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "[$inst getName]/[[$clock_pin getMTerm] getName] is driven by a [[$leaf getMaster] getName]"
  }
  set leaf_input [$leaf findITerm A]
  set earliest [expr {[arrival $leaf_input] - $lead}]
  set chosen ""
  set net [$leaf_input getNet]
  while {1} {
    set buffer [[driver_of $net] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set upstream [[$buffer findITerm A] getNet]
    set upstream_driver [driver_of $upstream]
    if {$upstream_driver eq "" || [arrival $upstream_driver] < $earliest} break
    if {[llength [$upstream getITerms]] <= 8} { set chosen $upstream }
    set net $upstream
  }
  if {$chosen eq ""} { return 0 }
  $leaf_input disconnect
  $leaf_input connect $chosen
  return 1
}
