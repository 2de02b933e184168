# BLOCK SETUP: REVISION 2
# Revision 2 is laid out anew from its RTL, so its tree stage takes the
# four-lane part's SRAM clock leaf and copied leaf rules in place of the
# base's, whose leaf copy for a bank pin can land at the far end of the
# channel (runs/closure.rst, "Core clock skew"). Revision 1 keeps the base
# rule, so that its database stays release 1.2's.
source [file dirname [file normalize [info script]]]/../lanes4/clock.tcl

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
