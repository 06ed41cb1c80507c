# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# $(call synthesize,TOP,SDC,NETLIST,REPORTS,FILES)
synthesize = $(GATESYN) tools/synth.tcl -top $(1) -sdc $(2) -netlist $(3) -reports $(4) \
  -threads $(THREADS) -vts "$(SYNTH_VTS)" $(5)

# $(call layout,SCRIPT): one stage of place and route in a session of its own
layout = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1)

# $(call synthesize_with_blocks,TOP,SDC,NETLIST,REPORTS,FILES,BLOCK_LIB,BLOCKS)
synthesize_with_blocks = $(GATESYN) tools/synth.tcl -top $(1) -sdc $(2) -netlist $(3) -reports $(4) \
  -threads $(THREADS) -vts "$(SYNTH_VTS)" -block_lib "$(6)" -blackbox "$(7)" $(5)

# equivalence of the layout netlists and the RTL
include tools/equiv.mk
