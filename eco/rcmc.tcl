# Release 1.3: reserved header bits set beam_error, wired into release 1.2's spare cells in metal alone.
# Sourced by flow/change.tcl on the final database, with $block set. No cell is added, removed, moved or resized.

set eco_repair 0

proc flop_q_net {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "change: no flip-flop $name"
  }
  [$inst findITerm Q] getNet
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Flip-flops of the link receiver's data path that reach a net through at most three gates
proc data_registers {net {depth 0}} {
  set inst [driver_of $net]
  if {$inst eq "NULL"} {
    return {}
  }
  if {[[$inst getMaster] isSequential]} {
    set name [$inst getName]
    if {[regexp {^u_link_rx\.(pin|fifo)_data\\?\[(\d+)\\?\]} $name -> kind bit]} {
      return [list "$kind $bit"]
    }
    return {}
  }
  if {$depth >= 3} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[data_registers [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  lsort -unique $found
}

# head_data[bit]: the read multiplexer's output, the first net after pin_data[bit] whose data fan-in is exactly
# pin_data[bit], fifo_data[bit] and fifo_data[128+bit]
proc head_data_net {bit} {
  set want [lsort [list "fifo $bit" "fifo [expr {$bit + 128}]" "pin $bit"]]
  set frontier [list [flop_q_net "u_link_rx.pin_data\[$bit\]\$_DFF_P_"]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [[$iterm getInst] getName]
        }
      }
      foreach name [lsort $loads] {
        set inst [$::block findInst $name]
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        set out [output_net $inst]
        if {$out eq "NULL"} {
          continue
        }
        if {[data_registers $out] eq $want} {
          return $out
        }
        lappend next $out
      }
    }
    set frontier $next
  }
  error "change: no head_data net for bit $bit"
}

# Group pop: in_group's data input ORs in an and2 of a term decoded in the west strip, config_pending OR the beam
# branch's conditions, and the pending packet's kind. The beam branch alone, the RTL's condition for the header
# checks, is that west term with config_pending low, so the change takes the term ahead of its buffer and gates it
# with config_pending itself.
proc pop_term {} {
  set flop [$::block findInst {u_link_rx.in_group$_DFFE_PP0P_}]
  set gate [driver_of [[$flop findITerm D] getNet]]
  if {[[$gate getMaster] getName] ne "sg13g2_a21o_1"} {
    error "change: in_group's data input is not an a21o"
  }
  set net [[$gate findITerm B1] getNet]
  set buffer [driver_of $net]
  if {[string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
    set net [[$buffer findITerm A] getNet]
  }
  set and [driver_of $net]
  if {![string match "sg13g2_and2_*" [[$and getMaster] getName]]} {
    error "change: the group pop is not an and2"
  }
  foreach pin {A B} {
    set driver [driver_of [[$and findITerm $pin] getNet]]
    if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return [[$driver findITerm A] getNet]
    }
  }
  error "change: the group pop's and2 has no buffered input"
}

# Output of the inverter on a flip-flop's Q
proc inverted_q_net {name} {
  foreach iterm [[flop_q_net $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_inv_*" [[$inst getMaster] getName]]} {
      return [output_net $inst]
    }
  }
  error "change: no inverter on $name"
}

proc spare {cluster cell} {
  set inst [$::block findInst "spare_${cluster}_$cell"]
  if {$inst eq "NULL"} {
    error "change: no spare spare_${cluster}_$cell"
  }
  return $inst
}

# One pin onto a net. A spare's input must still be on its tie net, so that no spare is taken twice.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[string match "spare_*" [$inst getName]] && [$iterm isInputSignal]} {
    if {$old eq "NULL" || ![string match "spare_*_low_*" [$old getName]]} {
      error "change: [$inst getName]/$pin is not on a tie net"
    }
    $old setDoNotTouch 0
  }
  if {[string match "spare_*" [$inst getName]] && [$iterm isOutputSignal] && $old ne "NULL"} {
    error "change: [$inst getName]/$pin already drives [$old getName]"
  }
  # Spares are dont_touch, which odb holds against any edit, so the hold is lifted for the edit alone
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "change: net $name exists"
  }
  odb::dbNet_create $::block $name
}

# Eight bits to one OR: four NOR2 (two as a21oi and a22oi with joined inputs), two NAND2, and mux2 as OR2
proc or_of_eight {cluster bits} {
  set level1 {}
  foreach {first second} $bits gate {nor2_1_0 nor2_1_1 a21oi_1_0 a22oi_1_0} {
    set inst [spare $cluster $gate]
    set out [new_net "eco_reserved_${cluster}_$gate"]
    switch -glob $gate {
      nor2* {
        join_pin $inst A [head_data_net $first]
        join_pin $inst B [head_data_net $second]
      }
      a21oi* {
        join_pin $inst A1 [head_data_net $first]
        join_pin $inst A2 [head_data_net $first]
        join_pin $inst B1 [head_data_net $second]
      }
      a22oi* {
        join_pin $inst A1 [head_data_net $first]
        join_pin $inst A2 [head_data_net $first]
        join_pin $inst B1 [head_data_net $second]
        join_pin $inst B2 [head_data_net $second]
      }
    }
    join_pin $inst Y $out
    lappend level1 $out
  }
  set level2 {}
  foreach {first second} $level1 gate {nand2_1_0 nand2_1_1} {
    set inst [spare $cluster $gate]
    set out [new_net "eco_reserved_${cluster}_$gate"]
    join_pin $inst A $first
    join_pin $inst B $second
    join_pin $inst Y $out
    lappend level2 $out
  }
  set inst [spare $cluster mux2_1_0]
  set out [new_net "eco_reserved_${cluster}_mux2_1_0"]
  join_pin $inst S [lindex $level2 0]
  join_pin $inst A1 [lindex $level2 0]
  join_pin $inst A0 [lindex $level2 1]
  join_pin $inst X $out
  return $out
}

# Four bits to one OR: two NOR2 and a NAND2
proc or_of_four {cluster bits} {
  set level1 {}
  foreach {first second} $bits gate {nor2_1_0 nor2_1_1} {
    set inst [spare $cluster $gate]
    set out [new_net "eco_reserved_${cluster}_$gate"]
    join_pin $inst A [head_data_net $first]
    join_pin $inst B [head_data_net $second]
    join_pin $inst Y $out
    lappend level1 $out
  }
  set inst [spare $cluster nand2_1_0]
  set out [new_net "eco_reserved_${cluster}_nand2_1_0"]
  join_pin $inst A [lindex $level1 0]
  join_pin $inst B [lindex $level1 1]
  join_pin $inst Y $out
  return $out
}

# A cluster's result onto the strip through its buf_2
proc drive {cluster net name} {
  set inst [spare $cluster buf_2_0]
  set out [new_net $name]
  join_pin $inst A $net
  join_pin $inst X $out
  return $out
}

# Clusters along the west strip, each with the reserved bits next to it. Cluster 18 joins its OR with cluster 11's.
set reserved_11 [drive 11 [or_of_eight 11 {38 39 40 41 42 43 8 11}] eco_reserved_11]
set reserved_18 [or_of_four 18 {6 7 9 10}]
set none_south [new_net eco_reserved_none_south_18]
set inst [spare 18 a21oi_1_0]
join_pin $inst A1 $reserved_11
join_pin $inst A2 $reserved_11
join_pin $inst B1 $reserved_18
join_pin $inst Y $none_south
set none_south [drive 18 $none_south eco_reserved_none_south]
set reserved_36 [drive 36 [or_of_eight 36 {102 103 104 105 106 107 71 72}] eco_reserved_36]
set reserved_29 [or_of_four 29 {70 73 74 75}]

set none_north [new_net eco_reserved_none_north]
set inst [spare 29 a22oi_1_0]
join_pin $inst A1 $reserved_29
join_pin $inst A2 $reserved_29
join_pin $inst B1 $reserved_36
join_pin $inst B2 $reserved_36
join_pin $inst Y $none_north

# The pop with config_pending low is the beam branch. config_pending's own Q is at its fanout limit, so the change
# takes the inverter beside it.
set no_pop [new_net eco_reserved_no_pop]
set inst [spare 29 nand2_1_1]
join_pin $inst A [pop_term]
join_pin $inst B [inverted_q_net {u_link_rx.config_pending$_DFF_PP0_}]
join_pin $inst Y $no_pop

# Any reserved bit at the pop: !(none_south & none_north) & !no_pop
set error [new_net eco_reserved_error]
set inst [spare 29 a21oi_1_0]
join_pin $inst A1 $none_south
join_pin $inst A2 $none_north
join_pin $inst B1 $no_pop
join_pin $inst Y $error

set no_error [new_net eco_reserved_no_error]
set inst [spare 29 inv_1_0]
join_pin $inst A $error
join_pin $inst Y $no_error

# beam_error's data: its release 1.2 input while no_error is high, else 1
set flop [$block findInst {u_link_rx.beam_error$_DFFE_PP0P_}]
set old_data [[$flop findITerm D] getNet]
set new_data [new_net eco_beam_error_data]
set inst [spare 29 mux2_1_0]
join_pin $inst S $no_error
join_pin $inst A1 $old_data
join_pin $inst A0 $error
join_pin $inst X $new_data
join_pin $flop D $new_data

# The north-south runs stay off the west strip's crowded Metal4 on TopMetal1, which the top's own straps leave free
# there
route_net_layers [list $reserved_11 $none_south $reserved_36] TopMetal1
