proc is_tree_master {name} {
  return [regexp {^(BUF|INV|ICG|CKINV|HB)} $name]
}

proc is_gate_master {name} {
  return [string match ICG* $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
