# BLOCK SETUP: FOUR-LANE DERIVATIVE
# Read at the end of flow/setup.tcl when the derivative's make rules name it
# in BLOCK_SETUP; the base and the ECO never read it. Its settings replace
# the base's, and its procedures add the derivative's own rules for the SRAM
# clock leaves, antennas and the crossbar select nets.
set block_dir [file dirname [file normalize [info script]]]

# FLOORPLAN
# The square core at 52% with the SRAMs was derived by the floorplan script
# (with core_side unset) from the four-lane netlist's cell area after scan
# replacement, 587,554 um2, grown by release 1.2's own growth to the global
# route (615,067 um2 at global route over 499,218 um2 at the floorplan,
# 1.232), with the macros' 1,096,222 um2: 1870.9 um. The side is frozen at
# that value after the derivative's trial (runs/lanes4_trial.rst): a core of
# 1871.04 x 1871.10 um and a die of 2,594 um.
set core_growth 1.232
set core_side 1870.9

# POWER RING
# The 10 um VDD and VSS rings run the core's top and bottom sides on
# TopMetal2, so they are 5.0 um apart, as the kit's recommended rule TM2.bR
# asks of a TopMetal2 line beside one wider than 5.0 um over a parallel run
# of more than 50 um (the base's 3 um breaks it, flow/setup.tcl).
set pdn_ring_spacing 5.0

# BEAM PORT
# The delay-cell rounds at the beam pads read the slack in ns, so they stop
# at beam_hold_margin. With release 1.2's scale they stopped at zero slack:
# on the first pass beam_frame kept one delay cell at +0.042 ns of hold at
# fast after the tree stage, and the routed wires took that to -0.001 ns
# (runs/lanes4_trial.rst).
set beam_slack_scale 1

source $block_dir/clock.tcl
source $block_dir/antenna.tcl
source $block_dir/select.tcl

# STAGE HOOKS
proc block_hook {name} {
  switch $name {
    cts_sram_leaves {
      return [lanes4_sram_leaves]
    }
    cts_trees_built {
      lanes4_copied_leaves
      lanes4_clock_inverters
      return 1
    }
    cts_trees_placed {
      lanes4_channel_gates
      return 1
    }
    cts_design_repaired {
      lanes4_select_drivers cts
      return 1
    }
    post_route_repair {
      # The post-route repair adds no buffer on the crossbar select nets.
      set ::lanes4_held_nets [lanes4_select_nets]
      foreach net $::lanes4_held_nets {
        $net setDoNotTouch 1
      }
      puts "post-route repair leaves [llength $::lanes4_held_nets] crossbar select nets alone"
      return 1
    }
    post_route_repaired {
      foreach net $::lanes4_held_nets {
        $net setDoNotTouch 0
      }
      return 1
    }
  }
  return 0
}
