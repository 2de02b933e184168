# BLOCK SETUP: REVISION 2
# Revision 2 is laid out anew from its RTL, so its tree stage takes the
# four-lane part's SRAM clock leaf and copied leaf rules in place of the
# base's, whose leaf copy for a bank pin can land at the far end of the
# channel (runs/closure.rst, "Core clock skew"). Revision 1 keeps the base
# rule, so that its database stays release 1.2's.
source [file dirname [file normalize [info script]]]/../lanes4/clock.tcl

# POWER RING
# The 10 um VDD and VSS rings run the core's top and bottom sides on
# TopMetal2, so they are 5.0 um apart, as the kit's recommended rule TM2.bR
# asks of a TopMetal2 line beside one wider than 5.0 um over a parallel run
# of more than 50 um (the base's 3 um breaks it, flow/setup.tcl).
set pdn_ring_spacing 5.0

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
  }
  return 0
}
