# Link stage and output register queries

# Repair can put a chain of buffers between a register and its pin
set ::buffer_depth 8

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc signal_iterms {inst io} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] != "SIGNAL" || [$iterm getNet] == "NULL"} {
      continue
    }
    if {($io == "input" && [$iterm isInputSignal]) || ($io == "output" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Return the partition pin {tile pin} that a net reaches, through buffers
proc partition_load {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] == "BLOCK" && [regexp {^u_tile(\d)$} [$inst getName] -> tile]} {
      return [list $tile [[$iterm getMTerm] getName]]
    }
    if {$depth > 0 && [is_buffer $inst]} {
      set found [partition_load [[lindex [signal_iterms $inst output] 0] getNet] [expr {$depth - 1}]]
      if {$found != ""} {
        return $found
      }
    }
  }
  return ""
}

# Return the register that drives a net and the buffers after it, register
# first, or an empty list
proc driving_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    if {$depth > 0 && [is_buffer $inst]} {
      set chain [driving_chain [[lindex [signal_iterms $inst input] 0] getNet] [expr {$depth - 1}]]
      if {[llength $chain] > 0} {
        lappend chain $inst
      }
      return $chain
    }
  }
  return {}
}

# Instances of the exchange switch start with this name
set ::exchange_switch u_switch

# The kit's clock gates (ICGx) count as sequential but carry no link data
proc clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Return the exchange switch's registers as a dict from link to registers in
# bit order, the link named by its receiving pin and tile (row4, col0)
proc link_registers {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$::exchange_switch\[./\]*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[clock_gate $inst]} {
      continue
    }
    set load ""
    foreach iterm [signal_iterms $inst output] {
      set load [partition_load [$iterm getNet] $::buffer_depth]
      if {$load != ""} {
        break
      }
    }
    if {$load == "" || ![regexp {^(row|col)_rx_(data\[(\d+)\]|valid)$} [lindex $load 1] -> kind - bit]} {
      error "register [$inst getName] feeds no link input of a partition"
    }
    # Sort the valid bit after the data bits
    if {$bit == ""} {
      set bit 999
    }
    dict lappend links "$kind[lindex $load 0]" [list $bit $inst]
  }
  dict for {link entries} $links {
    set insts {}
    foreach entry [lsort -integer -index 0 $entries] {
      lappend insts [lindex $entry 1]
    }
    dict set links $link $insts
  }
  return $links
}

# Return {chain port} pairs for the output ports of a bus that a register
# drives, the chain being the register and the buffers after it
proc output_registers {bus} {
  set pairs {}
  set seen {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "${bus}_*" [$bterm getName]] || [$bterm getIoType] != "OUTPUT"} {
      continue
    }
    set chain [driving_chain [$bterm getNet] $::buffer_depth]
    if {[llength $chain] > 0 && [lsearch -exact $seen [lindex $chain 0]] < 0} {
      lappend seen [lindex $chain 0]
      lappend pairs [list $chain $bterm]
    }
  }
  return $pairs
}

# Return the registers whose outputs reach a register's data inputs through
# at most depth levels of logic
proc fanin_registers {inst depth} {
  set found {}
  set visited [dict create [$inst getName] 1]
  set front [list $inst]
  for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [signal_iterms $cell input] {
        if {[string match CLK* [[$iterm getMTerm] getName]]} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set source_inst [$source getInst]
          if {[dict exists $visited [$source_inst getName]]} {
            continue
          }
          dict set visited [$source_inst getName] 1
          if {[[$source_inst getMaster] isSequential]} {
            lappend found $source_inst
          } elseif {[[$source_inst getMaster] getType] != "BLOCK"} {
            lappend next $source_inst
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Return the combinational cells that no region holds in the fan-in of the
# given registers, up to the given depth
proc fanin_logic {registers depth} {
  set found {}
  set visited [dict create]
  set front $registers
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [signal_iterms $cell input] {
        if {[string match CLK* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          set source_inst [$source getInst]
          if {![$source isOutputSignal] || [dict exists $visited [$source_inst getName]]} {
            continue
          }
          dict set visited [$source_inst getName] 1
          set master [$source_inst getMaster]
          if {[$master isSequential] || [$master getType] == "BLOCK" || [$source_inst getGroup] != "NULL"} {
            continue
          }
          lappend found $source_inst
          lappend next $source_inst
        }
      }
    }
    set front $next
  }
  return $found
}
