# synthesis, layout, simulation and equivalence tools of the team

export OPENROAD_EXE := $(shell command -v laypnr)
VIEWER_EXE          := $(shell command -v openroad)
THREADS             := 8

SYNTHESIS = gatesyn tools/synth.tcl

# cells the layout flow must not add: the platform's small drives, flops
# without a scan twin, latches and clock gates
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* \
                  SDFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
       DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

# the layout tool's settings for the bin's timing ECO round
ECO_REPAIR_TCL := $(abspath tools/eco_repair.tcl)

# equivalence of a netlist of the layout with the RTL
EQUIVALENCE = tools/eqcheck.sh
