# ============================================================================
# tools.mk : tool commands of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EXE       ?= gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_CMD        = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION   := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR_EXE         ?= laypnr
PNR_CMD          = $(PNR_EXE) -no_splash -threads $(THREADS) -exit
PNR_VERSION     := $(shell $(PNR_EXE) -version 2>/dev/null | head -1)

# Commands of the router that OpenROAD lacks, as procedures for the flow
export PNR_HOOKS := tools/pnr_hooks.tcl

# Options of the router's own clock tree builder. Gates are never copied,
# so the gating levels of the RTL stay as they are. The tree is built
# without looking at data paths and aims at 150 ps at the register pins at
# the slow corner, which is about 100 ps at the typical one. With no skew
# on purpose, timing repair leaves the tree as it was built.
PNR_CTS_OPTIONS ?= -no_gate_clones -no_timing -max_slew 0.15 -max_skew 0
export PNR_CTS_OPTIONS

# Pins that a route stopped on for want of access, from the router's log
PNR_CLOSED_PINS  = python3 tools/closed_pins.py

# Options of the routed repair
PNR_REPAIR_OPTIONS ?=
export PNR_REPAIR_OPTIONS

# Options above are part of each layout stage's stamp
PNR_SETTINGS     = $(PNR_CTS_OPTIONS) $(PNR_REPAIR_OPTIONS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_EXE       ?= eqcheck
EQUIV_VERSION   := $(shell $(EQUIV_EXE) --version 2>/dev/null | head -1)
EQUIV_RUN        = tools/equiv.sh
EQUIV_BUDGET    ?= 1800
export EQUIV_BUDGET

# An ECO plan's patched netlist against the synthesis of the patched RTL,
# register by register
EQUIV_PLAN_RUN     = tools/plan_equiv.sh
PLAN_EQUIV_BUDGET ?= 1200
export PLAN_EQUIV_BUDGET

# Sign-off's list of the registers that its RTL check left to simulation,
# such as build/signoff-full/rtl/points.txt. When it is given, a register
# comparison passes only if every one of them was compared.
EQUIV_SIGNOFF_POINTS ?=
export EQUIV_SIGNOFF_POINTS

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_EXE         ?= poppy
