# SCAN TRACING
# Flops and their scan twins; every other master is left alone.
array set ::scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc is_plain_flop { inst } {
  return [info exists ::scan_twin([[$inst getMaster] getName])]
}

proc is_scan_flop { inst } {
  foreach { plain scan } [array get ::scan_twin] {
    if { [[$inst getMaster] getName] == $scan } {
      return 1
    }
  }
  return 0
}

# Follows a net back through buffers, inverters and, with gates set, the
# clock pin of clock gates. Returns {kind object inversions}, kind being
# port, pin (an output pin of another cell), tie or open.
proc trace_source { net { gates 0 } } {
  set inversions 0
  for { set step 0 } { $step < 64 } { incr step } {
    if { $net == "NULL" } {
      return [list open NULL $inversions]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port $bterm $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list open NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_tie* $master] } {
      return [list tie $driver $inversions]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_inv_* $master] } {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif { $gates && [[$driver getMTerm] getName] == "GCLK" } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $driver $inversions]
    }
  }
  return [list open NULL $inversions]
}

# Clock port of a flop, with a trailing "~" for a falling-edge flop.
proc flop_domain { inst } {
  lassign [trace_source [[$inst findITerm CLK] getNet] 1] kind object inversions
  if { $kind != "port" } {
    return ""
  }
  set domain [$object getName]
  if { $inversions % 2 } {
    append domain "~"
  }
  return $domain
}

proc is_flop { inst } {
  return [expr { [is_plain_flop $inst] || [is_scan_flop $inst] }]
}

proc is_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^sg13g2_(s?dfr|sdfbbp|dlh|dll|s?lgcp|sighold)} [$master getName]] }]
}

# Walks the fan-in cone of a flop's D pin back to flops, ports and ties.
# Returns 1 when the cone reaches a flop of another clock or a reset port
# and no sequential cell of the flop's own clock, so that the flop is the
# first stage of a synchronizer.
proc is_first_stage { inst domains reset_ports } {
  set own [dict get $domains [$inst getName]]
  set foreign 0
  set queue [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while { $queue != {} } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    if { [dict size $seen] > 400 } {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" && [lsearch -exact $reset_ports [$bterm getName]] >= 0 } {
        set foreign 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { [is_flop $source] } {
      if { [dict get $domains [$source getName]] == $own } {
        return 0
      }
      set foreign 1
    } elseif { [is_sequential $source] } {
      return 0
    } else {
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return $foreign
}

# Synchronizer flops by structure. A first stage runs on the free clock
# (no clock gate in front of it) and is found by its D cone
# (is_first_stage), or holds a constant D under a reset port (reset
# synchronizer). A second stage takes its D straight from a first stage.
# Data captured across clocks under a synchronized enable sits behind a
# clock gate, so it is no first stage. Returns a dict from instance name
# to 1 or 2.
proc find_synchronizers { block } {
  set domains [dict create]
  set reset_ports {}
  foreach inst [$block getInsts] {
    if { [is_flop $inst] } {
      dict set domains [$inst getName] [flop_domain $inst]
      lassign [trace_source [[$inst findITerm RESET_B] getNet]] kind object
      if { $kind == "port" } {
        lappend reset_ports [$object getName]
      }
    }
  }
  set reset_ports [lsort -unique $reset_ports]

  set stages [dict create]
  foreach inst [$block getInsts] {
    if { ![is_flop $inst] } {
      continue
    }
    lassign [trace_source [[$inst findITerm CLK] getNet]] clock_kind
    if { $clock_kind != "port" } {
      continue
    }
    lassign [trace_source [[$inst findITerm D] getNet]] kind object
    if { $kind == "tie" } {
      lassign [trace_source [[$inst findITerm RESET_B] getNet]] reset_kind reset_object
      set first [expr { $reset_kind == "port" }]
    } else {
      set first [is_first_stage $inst $domains $reset_ports]
    }
    if { $first } {
      dict set stages [$inst getName] 1
    }
  }

  foreach inst [$block getInsts] {
    if { ![is_flop $inst] || [dict exists $stages [$inst getName]] } {
      continue
    }
    lassign [trace_source [[$inst findITerm D] getNet]] kind object
    if { $kind == "pin" && [is_flop [$object getInst]] } {
      set source [[$object getInst] getName]
      if { [dict exists $stages $source] && [dict get $stages $source] == 1 } {
        dict set stages [$inst getName] 2
      }
    }
  }
  return $stages
}
