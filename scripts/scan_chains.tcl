source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/scan.tcl

set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# NETLIST
# The bond pads are layout only and have no simulation model; fill and
# decap cells only slow the simulation.
write_verilog -remove_cells {bondpad_70x70 sg13g2_fill_* sg13g2_decap_*} $scan_dir/chaffinch.v

# SHIFT CLOCK PHASE
# Traced back to the core_clk pad as shift mode sets it up: test_mode selects
# input A1 of every clock multiplexer, and scan_en opens every clock gate.
# Phase 1 means that the pin follows the inverted core_clk.
set test_mode_net [[pad_core_iterm test_mode] getNet]
set core_clock_net [[pad_core_iterm core_clk] getNet]

proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        && ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [iterm_net [$driver getInst] A]
  }
  return $net
}

proc shift_phase {inst pin} {
  global test_mode_net core_clock_net
  set net [iterm_net $inst $pin]
  set phase 0
  while {$net ne $core_clock_net} {
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL"} {
      error "[plain_name $inst]/$pin: no driver on its clock path"
    }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      sg13g2_buf_* {
        set net [iterm_net [$driver getInst] A]
      }
      sg13g2_inv_* {
        set phase [expr {1 - $phase}]
        set net [iterm_net [$driver getInst] A]
      }
      sg13g2_*lgcp_* {
        set net [iterm_net [$driver getInst] CLK]
      }
      sg13g2_mux2_* {
        if {[through_buffers [iterm_net [$driver getInst] S]] ne $test_mode_net} {
          error "[plain_name [$driver getInst]]: clock multiplexer not selected by test_mode"
        }
        set net [iterm_net [$driver getInst] A1]
      }
      default {
        error "[plain_name $inst]/$pin: [$cell getName] [plain_name [$driver getInst]] on its clock path"
      }
    }
  }
  return $phase
}

# CHAIN TRACE
# From each scan_in pad the scan path is followed through buffers and delay
# cells to the next scan data pin, lockup latch or scan_out gate.
proc chain_loads {net out_gate} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($cell eq $::lockup_latch_cell && $pin eq "D") || $inst eq $out_gate} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
      lappend found {*}[chain_loads [iterm_net $inst X] $out_gate]
    }
  }
  return $found
}

set chains [open $scan_dir/chains.txt w]
for {set index 0} {$index < 4} {incr index} {
  set net [[pad_core_iterm "scan_in\[$index\]"] getNet]
  set out_gate [[net_driver [through_buffers [[pad_core_iterm "scan_out\[$index\]"] getNet]]] getInst]
  set visited {}
  while {1} {
    set loads [chain_loads $net $out_gate]
    if {[llength $loads] != 1} {
      error "chain $index: [llength $loads] scan loads on net [plain_name $net]"
    }
    set inst [lindex $loads 0]
    if {[dict exists $visited $inst]} {
      error "chain $index: loop at [plain_name $inst]"
    }
    dict set visited $inst 1
    if {$inst eq $out_gate} {
      break
    }
    if {[[$inst getMaster] getName] eq $lockup_latch_cell} {
      puts $chains "$index latch [shift_phase $inst GATE_N] [plain_name $inst]"
    } else {
      puts $chains "$index flop [shift_phase $inst CLK] [plain_name $inst]"
    }
    set net [iterm_net $inst Q]
    if {$net eq "NULL"} {
      error "chain $index: [plain_name $inst] has no output net"
    }
  }
}
close $chains
